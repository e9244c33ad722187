First routed pass and first sign-off of both levels
===================================================

These runs took both levels past placement for the first time, through the clock tree, repair, detailed
routing, fillers and GDS, and then through a whole run of the sign-off command. The clock trees are the
tree builder's own, with no designed trunk yet.

Bank pins too short for the top's router
----------------------------------------

A trial run of the top with the bank's pins at the least length that M5 allows ended detailed routing with
4,345 violations, 3,856 of them M6 spacing and 482 V6 cut spacing, all along the two long edges of the
banks. The bank's pins stand 0.096 um apart on M5, and the router reaches them from M6. An M6 landing pad
is longer than that pitch, so neighbouring pins need different M6 tracks, and a pin 0.084 um long is
crossed by one track only. Extraction then refused the layout, on 229 faults, and kept no parasitics.

With the bank's pins 0.4 um long (six M6 tracks over each), the top routed with no violation. This is
``route_1_bank`` and ``route_1_top`` in the table.

Figures of route_1
------------------

=================================  ==============  ==============
Figure                             rse_bank        rse
=================================  ==============  ==============
Routing violations                 0               0
Worst setup slack (flow's report)  +183.7 ps       +15.7 ps
Hold violations (flow's report)    0               0
Hold buffers after the tree        186             744
Cells in the routed netlist        (bank)          80,308
Clock insertion delay              \-              411 ps
=================================  ==============  ==============

The top's netlist grew from 52,087 cells at synthesis to 80,308. Timing-driven global placement added
about 17,000 buffers (1,521 um2, 17.6%), and repair after global routing added 8,310 more, for 3,317 long
wires and 8,115 nets into or over the banks. The top took 11 minutes from synthesis to GDS on eight
threads, the bank about one minute.

What the first sign-off runs found
----------------------------------

The bank's run (``signoff run signoff/rse_bank.toml``) failed five checks:

::

   FAIL  equiv   registers: 159 of 159 registers' next states differ from the synthesised netlist
   FAIL  slack   hold/shift/FF: -0.003889 ns, mbist_en to u_sram_low.u_macro/wd_in[29]
   FAIL  rtl     outputs: 1 of 69 outputs differ from the RTL: scan_out
   FAIL  gatesim synth/test=bist,sram_fault: mbist_fail is low after a run over a failing cell
   ERROR record  runs/signoff.csv has no row for rse_bank

The top's run failed structure (the lockup latch was not listed), crossings (5,274 unlisted in func),
equiv and rtl (the banks' rewired scan inputs), electrical (two input ports without a buffer), slack (hold
in shift, -96.6 ps at SS), IR drop (3.7% against 2%) and gatesim:

::

   FAIL  crossings  unlisted/func: 5274 crossings with no [[crossing]] entry: ... rst_n (asynchronous) to u_reset_sync.meta
   FAIL  electrical port_buffers: 2 ports meet logic with no buffer or pad between: mbist_en, scan_in[0]
   FAIL  slack      hold/shift/SS: -0.096643 ns, u_apb.reg_wdata[22] to u_regs.cfg_bsp_base[22]; 79 of 24300 endpoints
   FAIL  ir         drop/VDD: 3.7036 % (at most 2), 25.9 mV at u_checkpoint_store.u_regfile_high.u_macro

Causes and fixes
----------------

- Scan is added at layout, so the configurations now list it under ``[[inserted]]``, with the banks' scan
  inputs at the top, and the lockup latch under ``[[allow]]``.
- The flow timed one mode, func, in which the test controls are held low and clk and pclk are
  asynchronous. It missed the shift-mode hold from ``mbist_en`` into the SRAMs and between the two clocks,
  which shift runs together. The constraints now leave the test controls free when no mode is named, keep
  the hold checks between the clocks, and check no setup from the static test controls. A run that
  timed those controls at speed chased a 559 ps path from ``mbist_en`` to bank 7 and left 123 functional
  endpoints failing by up to 54 ps, so their setup is left to the sign-off modes, where they are constant
  or run at the 10 ns shift period. Free controls also give ``mbist_en`` its port buffer.
- Synthesis built the core reset synchronizer's scan bypass as one OA222, through which the raw reset
  reached every core register even with ``test_mode`` held low. The bypass is now an AND of ``test_mode``
  and the raw reset, kept through synthesis, and the top lists its real crossings.
- The SRAM model planted its BIST fault by a path that the flattened gate-level netlist does not have,
  and, once that was mended, counted writes that random start values bring in before reset. It now
  finds the bank and the macro by name and counts writes of the failing row only.
- The register files at the west edge were fed along 6 um of M6 from the first M7 strap. The M7 straps
  now stand every 10.8 um from x = 2 um.
- A repair stage on the routed design now follows routing (``tools/hooks/routed_repair.tcl``). On a
  top routed with the fixes above, it took the worst setup slack from -1.2 to +7.7 ps and hold from +6.6
  to +13.7 ps in one round, and flat timing then passed in every mode.

The bank's second run, on a layout with the new constraints and ``[[inserted]]``, failed only gatesim and
record, and its gate-level runs passed once the SRAM model counted the failing row's writes alone.
