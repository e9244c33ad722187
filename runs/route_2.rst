Sign-off of the second routed pass, and the supply grid
=======================================================

Both levels were built from commit ba456e2 to GDS (``route_2_bank`` and ``route_2_top`` in the table)
and taken through a whole ``signoff run`` each, the bank first. The clock trees were still the tree builder's own.

The bank passed every check (``SIGNOFF PASS rse_bank``). The top failed five, and its fill figure stayed
open:

::

   ERROR rtl, equiv  [[inserted]] ports: u_bank_*/scan_in matches no port of the final netlist
   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  slack       hold/shift/TT: -0.000198 ns (at least 0), rst_n to u_reset_sync.meta$_DFF_P_/D
   FAIL  ir          drop/VDD: 2.2411 % (at most 2), 15.7 mV at u_checkpoint_store.u_regfile_high.u_macro
                     drop/VSS: 2.4826 % (at most 2), 17.4 mV at u_checkpoint_store.u_regfile_low.u_macro
   FAIL  exceptions  paths: 2 of 13 exceptions match no path in any mode: rse.sdc:137, rse.sdc:140
   OPEN  goals       bench_wf_fill_regs_per_cycle 3.978 (at least 4.0), listed as pending

Causes and fixes
----------------

- The rewired scan inputs of the banks cannot be listed as ports. They are now held at 0 with
  ``scan_en`` in the functional comparison, which is what the RTL's functional mode sees. A run of
  ``--only rtl,equiv`` on the same layout then passed both.
- Repair during timing-driven placement had taken out the port buffer of ``scan_in[0]``, which drives the
  first flop of its chain, and that of ``rst_n``. After the placement repair the flow now buffers every
  signal port that has lost its buffer and marks each port net dont_touch.
- The layout flow treated the resets as asynchronous, with no hold check, so repair never saw the
  shift-mode hold into the first stage of the reset synchronizer. Flat timing read the same path at
  -3.0 ps (SS) and -2.8 ps (FF). The flow now times the resets as shift does.
- The exceptions finding came from the constraints being edited while the run was in progress: the check
  read the new file, whose reset exceptions had moved down one line, against line numbers from the old
  one. Both exceptions cover paths in the run's own audit (``covers set_max_delay rse.sdc:138 2``).
- The IR drop lay at the two register files at the west edge, which draw 1 mW each. Sign-off feeds the
  grid at the M9 straps, so their pitch sets how far current runs in M8.

The supply grid was changed in two steps, each routed with no router violation and judged by
``signoff run --only ir``:

=====================================================  ===========  ===========
Grid                                                   VDD drop     VSS drop
=====================================================  ===========  ===========
M9 every 21.6 um, M8 every 16.2 um (``route_2_top``)    2.24%        2.48%
M9 every 10.8 um, M8 every 8.1 um                      1.73%        1.96%
and M7 and denser M5 straps over each register file    0.97%        0.91%
=====================================================  ===========  ===========

After the first step the drop at the register files was still 13.7 mV, while the cells right beside them
dropped about 1.2 mV, so the rest lay between a file and the grid. Its M5 straps met the top's M6 straps,
which carried the current up to 5 um sideways to the nearest top M7 strap. The register files' macro grid
now has M7 straps of its own, joined to M6 and M8, and M5 straps at 1.08 um.

The bank's own drop was 0.08% against its 1% share.

Figures
-------

==============================  ===================  ===================
Figure (sign-off, route_2)      rse_bank             rse
==============================  ===================  ===================
setup slack                     +118.3 ps            +26.6 ps
hold slack                      +12.7 ps             -0.2 ps (shift)
clock latency, SS               (bank registers)     402.7 ps
clock skew                      \-                   27.0 ps
power                           9.10 mW              108.4 mW
router and deck DRC             0                    0
==============================  ===================  ===================

The hand-off views were built on this pass but not judged. On the same layout the scan shift and
four-state simulations passed, flat timing failed only the shift-mode hold into the reset synchronizer
(above), and the target script failed only the top's IR drop.
