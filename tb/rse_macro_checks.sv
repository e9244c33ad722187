// Macro activity checks and planted cells

module rse_macro_checks;

  localparam int MACROS        = 18;
  localparam int ACTIVE_LIMIT  = 8;
  localparam int STORE_WORDS   = 256;
  localparam int CKPT_WORDS    = 32;
  localparam int MARCH_OPS     = 10;
  localparam int MARCH_READS   = 5;

  // Macro numbers as BIST_FAIL gives them
  function automatic string macro_name(int macro);
    string side;
    side = macro % 2 == 1 ? "high" : "low";
    if (macro < 16)
      return $sformatf("u_bank_%0d.u_sram_%s", macro / 2, side);
    return $sformatf("u_checkpoint_store.u_regfile_%s", side);
  endfunction

  function automatic int macro_words(int macro);
    return macro < 16 ? STORE_WORDS : CKPT_WORDS;
  endfunction

  // Sample the wrapper pins
  // A store macro is active when ce is high, a checkpoint macro when either port is enabled.
  logic [MACROS-1:0] active;
  logic [MACROS-1:0] reading;

  always_comb begin
    active[0]  = rse_tb.dut.u_bank_0.u_sram_low.ce;
    active[1]  = rse_tb.dut.u_bank_0.u_sram_high.ce;
    active[2]  = rse_tb.dut.u_bank_1.u_sram_low.ce;
    active[3]  = rse_tb.dut.u_bank_1.u_sram_high.ce;
    active[4]  = rse_tb.dut.u_bank_2.u_sram_low.ce;
    active[5]  = rse_tb.dut.u_bank_2.u_sram_high.ce;
    active[6]  = rse_tb.dut.u_bank_3.u_sram_low.ce;
    active[7]  = rse_tb.dut.u_bank_3.u_sram_high.ce;
    active[8]  = rse_tb.dut.u_bank_4.u_sram_low.ce;
    active[9]  = rse_tb.dut.u_bank_4.u_sram_high.ce;
    active[10] = rse_tb.dut.u_bank_5.u_sram_low.ce;
    active[11] = rse_tb.dut.u_bank_5.u_sram_high.ce;
    active[12] = rse_tb.dut.u_bank_6.u_sram_low.ce;
    active[13] = rse_tb.dut.u_bank_6.u_sram_high.ce;
    active[14] = rse_tb.dut.u_bank_7.u_sram_low.ce;
    active[15] = rse_tb.dut.u_bank_7.u_sram_high.ce;
    active[16] = rse_tb.dut.u_checkpoint_store.u_regfile_low.ren || rse_tb.dut.u_checkpoint_store.u_regfile_low.wen;
    active[17] = rse_tb.dut.u_checkpoint_store.u_regfile_high.ren || rse_tb.dut.u_checkpoint_store.u_regfile_high.wen;
    reading[0]  = !rse_tb.dut.u_bank_0.u_sram_low.we;
    reading[1]  = !rse_tb.dut.u_bank_0.u_sram_high.we;
    reading[2]  = !rse_tb.dut.u_bank_1.u_sram_low.we;
    reading[3]  = !rse_tb.dut.u_bank_1.u_sram_high.we;
    reading[4]  = !rse_tb.dut.u_bank_2.u_sram_low.we;
    reading[5]  = !rse_tb.dut.u_bank_2.u_sram_high.we;
    reading[6]  = !rse_tb.dut.u_bank_3.u_sram_low.we;
    reading[7]  = !rse_tb.dut.u_bank_3.u_sram_high.we;
    reading[8]  = !rse_tb.dut.u_bank_4.u_sram_low.we;
    reading[9]  = !rse_tb.dut.u_bank_4.u_sram_high.we;
    reading[10] = !rse_tb.dut.u_bank_5.u_sram_low.we;
    reading[11] = !rse_tb.dut.u_bank_5.u_sram_high.we;
    reading[12] = !rse_tb.dut.u_bank_6.u_sram_low.we;
    reading[13] = !rse_tb.dut.u_bank_6.u_sram_high.we;
    reading[14] = !rse_tb.dut.u_bank_7.u_sram_low.we;
    reading[15] = !rse_tb.dut.u_bank_7.u_sram_high.we;
    reading[16] = rse_tb.dut.u_checkpoint_store.u_regfile_low.ren;
    reading[17] = rse_tb.dut.u_checkpoint_store.u_regfile_high.ren;
  end

  // Count active macros in every cycle
  // In functional use a tagged event writes both checkpoint macros, also in a cycle in which
  // the store accesses its eight, so there the limit holds for the store macros and the
  // checkpoint macros are only counted.
  int active_limit = ACTIVE_LIMIT;
  int bist_peak;
  int store_peak;
  int functional_peak;
  int operations[MACROS];
  int reads[MACROS];
  bit previous_done;

  initial begin
    bist_peak = 0;
    store_peak = 0;
    functional_peak = 0;
    previous_done = 0;
    foreach (operations[m]) begin
      operations[m] = 0;
      reads[m] = 0;
    end
    rse_tb.macro_checks_bound = 1;
    if ($value$plusargs("macro_limit=%d", active_limit))
      $display("allowing %0d active macros in one cycle instead of %0d", active_limit, ACTIVE_LIMIT);
  end

  always @(rse_tb.cycle_done) begin
    int count;
    int store_count;
    count = $countones(active);
    store_count = $countones(active[15:0]);
    if (rse_tb.outputs_defined && $isunknown(active))
      rse_tb.model.fail($sformatf("a macro enable is unknown (%b, macro 0 on the right)", active));
    if (rse_tb.mbist_en === 1'b1) begin
      if (count > active_limit)
        rse_tb.model.fail($sformatf("%0d macros active in one BIST cycle (%b, macro 0 on the right), at most %0d",
                                    count, active, active_limit));
      if (count > bist_peak) begin
        bist_peak = count;
        $display("cycle %0d: %0d macros active in one BIST cycle, the most so far", rse_tb.cycle, count);
      end
    end
    else begin
      if (store_count > active_limit)
        rse_tb.model.fail($sformatf("%0d store macros active in one cycle (%b, macro 0 on the right), at most %0d",
                                    store_count, active, active_limit));
      if (store_count > store_peak || count > functional_peak) begin
        store_peak = store_count > store_peak ? store_count : store_peak;
        functional_peak = count > functional_peak ? count : functional_peak;
        $display("cycle %0d: %0d macros active in one functional cycle, %0d of them store macros, the most so far",
                 rse_tb.cycle, count, store_count);
      end
    end
    count_march();
  end

  // Hold BIST_STATUS[2] to the fail map in every cycle
  always @(rse_tb.cycle_done) begin
    if (rse_tb.dut.u_bist.fail_valid !== (rse_tb.dut.u_bist.fail_map != 18'd0))
      rse_tb.model.fail($sformatf("BIST_STATUS[2] is %b with the fail map at %h", rse_tb.dut.u_bist.fail_valid,
                                  rse_tb.dut.u_bist.fail_map));
  end

  // Check that a BIST run gave every macro its whole march
  // A core reset in BIST mode ends the run without mbist_done, so it clears the counts as well. The core's own
  // reset is taken too, and its cycles are not counted, because a reset of one cycle at the pin reaches the
  // core after the run has gone on and the access in the core's reset cycle still belongs to the old run.
  function automatic void count_march();
    if (rse_tb.mbist_en !== 1'b1 || rse_tb.rst_n !== 1'b1 || rse_tb.dut.core_rst_n !== 1'b1 ||
        (previous_done === 1'b1 && rse_tb.mbist_done === 1'b0)) begin
      foreach (operations[m]) begin
        operations[m] = 0;
        reads[m] = 0;
      end
    end
    if (rse_tb.mbist_en === 1'b1 && active != 0 && rse_tb.bist_active_cycle < 0)
      rse_tb.bist_active_cycle = rse_tb.cycle;
    if (rse_tb.mbist_en === 1'b1 && rse_tb.dut.core_rst_n === 1'b1) begin
      foreach (operations[m]) begin
        if (active[m])
          operations[m]++;
        if (active[m] && reading[m])
          reads[m]++;
      end
    end
    if (previous_done !== 1'b1 && rse_tb.mbist_done === 1'b1)
      check_march();
    previous_done = rse_tb.mbist_done === 1'b1;
  endfunction

  function automatic void check_march();
    int complete = 0;
    foreach (operations[m]) begin
      if (operations[m] == MARCH_OPS * macro_words(m) && reads[m] == MARCH_READS * macro_words(m))
        complete++;
      else
        rse_tb.model.fail($sformatf("BIST gave macro %0d (%s) %0d operations and %0d reads, expected %0d and %0d",
                                    m, macro_name(m), operations[m], reads[m], MARCH_OPS * macro_words(m),
                                    MARCH_READS * macro_words(m)));
    end
    $display("cycle %0d: BIST run gave %0d of %0d macros their whole march", rse_tb.cycle, complete, MACROS);
    rse_tb.bist_macros_marched = complete;
  endfunction

  // Planted cell
  // The cell is overwritten with its stuck value just before every clock edge, after the
  // macro's own write of the edge before, so that the next read sees it.
  int fault_macro = -1;
  int fault_row = 0;
  int fault_bit = 0;
  int fault_value = 0;

  initial begin
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_row=%d", fault_row));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      wait (rse_tb.model != null);
      if (fault_macro < 0 || fault_macro >= MACROS || fault_row < 0 || fault_row >= macro_words(fault_macro) ||
          fault_bit < 0 || fault_bit >= (fault_macro < 16 ? 34 : 46) || !(fault_value inside {0, 1})) begin
        rse_tb.model.fail($sformatf("no such cell to plant: macro %0d row %0d bit %0d value %0d", fault_macro,
                                    fault_row, fault_bit, fault_value));
        fault_macro = -1;
      end
      else begin
        $display("planting bit %0d of row %0d of macro %0d (%s), stuck at %0d", fault_bit, fault_row, fault_macro,
                 macro_name(fault_macro), fault_value);
      end
    end
  end

  always @(rse_tb.cycle_done) begin
    if (fault_macro >= 0)
      plant_cell(fault_macro, fault_row, fault_bit, fault_value[0]);
    foreach (rse_tb.planted_cells[c])
      plant_listed(rse_tb.planted_cells[c].macro, rse_tb.planted_cells[c].row, rse_tb.planted_cells[c].bit_index,
                   rse_tb.planted_cells[c].value, rse_tb.planted_cells[c].after);
  end

  // Plant a cell of the bench's list once its macro has had the given operations in the run
  // A cell that waits for the last March element fails only the last compare of its macro.
  function automatic void plant_listed(int macro, int row, int bit_index, int value, int after);
    if (macro < 0 || macro >= MACROS || row < 0 || row >= macro_words(macro) || bit_index < 0 ||
        bit_index >= (macro < 16 ? 34 : 46)) begin
      rse_tb.model.fail($sformatf("no such cell to plant: macro %0d row %0d bit %0d", macro, row, bit_index));
      return;
    end
    if (operations[macro] >= after)
      plant_cell(macro, row, bit_index, value[0]);
  endfunction

  function automatic void plant_cell(int macro, int row, int bit_index, logic value);
    case (macro)
      0:  rse_tb.dut.u_bank_0.u_sram_low.u_macro.mem[row][bit_index] = value;
      1:  rse_tb.dut.u_bank_0.u_sram_high.u_macro.mem[row][bit_index] = value;
      2:  rse_tb.dut.u_bank_1.u_sram_low.u_macro.mem[row][bit_index] = value;
      3:  rse_tb.dut.u_bank_1.u_sram_high.u_macro.mem[row][bit_index] = value;
      4:  rse_tb.dut.u_bank_2.u_sram_low.u_macro.mem[row][bit_index] = value;
      5:  rse_tb.dut.u_bank_2.u_sram_high.u_macro.mem[row][bit_index] = value;
      6:  rse_tb.dut.u_bank_3.u_sram_low.u_macro.mem[row][bit_index] = value;
      7:  rse_tb.dut.u_bank_3.u_sram_high.u_macro.mem[row][bit_index] = value;
      8:  rse_tb.dut.u_bank_4.u_sram_low.u_macro.mem[row][bit_index] = value;
      9:  rse_tb.dut.u_bank_4.u_sram_high.u_macro.mem[row][bit_index] = value;
      10: rse_tb.dut.u_bank_5.u_sram_low.u_macro.mem[row][bit_index] = value;
      11: rse_tb.dut.u_bank_5.u_sram_high.u_macro.mem[row][bit_index] = value;
      12: rse_tb.dut.u_bank_6.u_sram_low.u_macro.mem[row][bit_index] = value;
      13: rse_tb.dut.u_bank_6.u_sram_high.u_macro.mem[row][bit_index] = value;
      14: rse_tb.dut.u_bank_7.u_sram_low.u_macro.mem[row][bit_index] = value;
      15: rse_tb.dut.u_bank_7.u_sram_high.u_macro.mem[row][bit_index] = value;
      16: rse_tb.dut.u_checkpoint_store.u_regfile_low.u_macro.mem[row][bit_index] = value;
      17: rse_tb.dut.u_checkpoint_store.u_regfile_high.u_macro.mem[row][bit_index] = value;
      default: ;
    endcase
  endfunction

endmodule

bind rse_tb rse_macro_checks u_macro_checks ();
