# Top pin order

proc bus_bits {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# North edge, west to east
set north_order [concat \
    wf_spill_valid wf_spill_ready [bus_bits wf_spill_mask 0 3] [bus_bits wf_spill_commit 0 3] \
    wf_fill_valid wf_fill_ready [bus_bits wf_fill_mask 0 3] [bus_bits wf_fill_commit 0 3]]
for {set lane 0} {$lane < 4} {incr lane} {
    lappend north_order {*}[bus_bits wf_spill_tag [expr {5 * $lane}] [expr {5 * $lane + 4}]]
    lappend north_order {*}[bus_bits wf_fill_tag [expr {5 * $lane}] [expr {5 * $lane + 4}]]
    for {set bit [expr {65 * $lane}]} {$bit <= 65 * $lane + 64} {incr bit} {
        lappend north_order "wf_spill_data\[$bit\]" "wf_fill_data\[$bit\]"
    }
}

# South edge, west to east
# The port l2_req_addr[0] carries address bit 5, so the document's bits 5 to 47 are port bits 0 to 42.
set south_order [concat \
    l2_req_valid l2_req_write l2_req_credit l2_rsp_valid l2_rsp_error l2_rsp_credit \
    [bus_bits l2_req_mask 0 3] [bus_bits l2_req_addr 0 42]]
for {set bit 0} {$bit < 256} {incr bit} {
    lappend south_order "l2_req_data\[$bit\]" "l2_rsp_data\[$bit\]"
}

# West edge, north to south, split at the clock
# The clock enters on the strip's centre line, where the trunk to the banks starts.
set west_above_clock [concat \
    br_valid [bus_bits br_op 0 1] [bus_bits br_tag 0 4] [bus_bits br_sof 0 6] [bus_bits br_sol 0 6] \
    br_retire [bus_bits br_retire_tag 0 4] br_mispredict [bus_bits br_mispredict_tag 0 4] \
    test_mode scan_en mbist_en mbist_done mbist_fail [bus_bits scan_in 0 11] [bus_bits scan_out 0 11]]
set west_below_clock [concat \
    rst_n rse_ready \
    pclk presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] \
    [bus_bits apb_prdata 0 31] apb_pready apb_pslverr]
set west_order [concat $west_above_clock clk $west_below_clock]

# Layers of each edge, taken in turn along the order
set edge_layers {north {M5 M7} south {M5 M7} west {M4 M6}}
