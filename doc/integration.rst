Centralia-RSE integration notes
===============================

Centralia-RSE is placed once in each core, in a strip between the core's execution partition to the north
and its L2 pipeline to the south. The working file connects to its north edge, the L2 pipeline to its south
edge, and the front end, APB, clocks, resets and test controls to its west edge. You need these notes if
you place the block in the core or build one of its partners. The behaviour at the ports and registers,
latencies included, is given in the Centralia-RSE interface, and the floorplan is derived in the
Centralia-RSE specification.

Placement and outline
---------------------

The block is a 5:1 rectangle with its long edges running east-west, 375.516 x 75.06 um (28,186 um2), and
its die and core are the same rectangle. It replaces the planned 333 x 66.5 um, because the synthesized
cells take more area than the plan estimated. The outline holds the synthesized cells of both levels and the
18 macros at 52%, and it is derived in the Centralia-RSE specification, section Outline at RTL freeze.

Inside, from west to east, the block holds the west end (engine, checkpoint macros, BIST controller, APB
slave and reset synchronizers), store banks 0 to 3, the central datapath column and store banks 4 to 7.
The banks are hardened blocks (``rse_bank``, 25.92 x 48.06 um each) in one row along the strip's centre
line. The working-file and L2 pins sit in the centre third of their edges (125.2 to 250.3 um from the west
edge), mostly above and below the central column, which spans 146.88 to 271.296 um, so the partners' buses
should meet the block there.

Edges and clearances
~~~~~~~~~~~~~~~~~~~~

Every macro stands at least its placement halo of 0.54 um inside the block's boundary, so you meet no macro
metal closer to the boundary than that. Standard-cell rows, their M1 and M2 rails and the M8 straps run out
to the boundary wherever no macro stands in the way, as in any standard-cell block, so keep your own
spacing to the boundary on every side. Distances are from the boundary, in um:

=====  ================================  ===============================  =====================================
edge   nearest macro                     standard cells                   signal pins
=====  ================================  ===============================  =====================================
north  banks 0 to 7, 13.5; checkpoint    rows to the edge                 580 on M5 and M7, from 125.29 to
       macros, 19.668                                                     250.26 from the west edge
south  banks 0 to 7, 13.5; checkpoint    rows to the edge                 565 on M5 and M7, from 125.29 to
       macros, 19.632                                                     250.24 from the west edge
west   checkpoint macros, 2.16;          rows to the edge                 149 on M4 and M6, from 1.07 to 73.74
       bank 0, 43.2                                                       from the south edge
east   bank 7, 0.54                      rows to the edge above and       none
                                         below the bank row only
=====  ================================  ===============================  =====================================

Each signal pin is a rectangle on the boundary that reaches into the block by 0.084 um on M4 and M5 and by
0.070 um on M6 and M7, and each sits on a routing track of its layer. The tracks start from the block's
origin with the platform's offsets (M4 and M5 every 0.048 um from 0.012, M6 and M7 every 0.064 um from
0.016). The block is 6,954 sites of 0.054 um wide and 278 rows of 0.27 um high, with the first row
unflipped. If you place the block with its origin on a multiple of 1.728 um in x and 8.64 um in y of your
own grid, and your grid uses the same offsets, the pins land on your tracks and the rows keep the site grid
and the orientation of your rows.

Pins and layers
---------------

Signals use M1 to M7. M8 and M9 carry power only. Every signal pin lies on the block's edge:

=====  =======================================  =====  =================  ================
edge   interface                                pins   span               layers
=====  =======================================  =====  =================  ================
north  working-file port (``wf_``)              580    centre third       M5 and M7
south  L2 channel (``l2_``)                     565    centre third       M5 and M7
west   branch/frame, clocks, resets, test, APB  149    whole edge         M4 and M6
=====  =======================================  =====  =================  ================

``make handoff`` writes the placed pins of each edge from the final DEF, with the layer and the centre of
each pin, to ``rse_pins_north.txt``, ``rse_pins_south.txt`` and ``rse_pins_west.txt``. Use these files for
the exact positions. The bank's pins are written the same way. The bank has its write-side pins on its
north edge and its read-side pins on its south edge, all on M5, so that the top can route and strap over
it on M6 and M7.

Pin order
~~~~~~~~~

Pins alternate between the two layers of their edge, in the order given below, starting with the first
layer of the table. On the long edges the order runs west to east, and on the west edge it runs north to
south. ``make check-pin-order``, which ``make handoff`` runs, compares the pin files with these lists and
with the order from which the layout places the pins.

North edge
^^^^^^^^^^

#. ``wf_spill_valid``, ``wf_spill_ready``, ``wf_spill_mask[0]`` to ``[3]``, ``wf_spill_commit[0]`` to
   ``[3]``
#. ``wf_fill_valid``, ``wf_fill_ready``, ``wf_fill_mask[0]`` to ``[3]``, ``wf_fill_commit[0]`` to ``[3]``
#. For each lane ``i`` from 0 to 3: ``wf_spill_tag[5i]`` to ``[5i+4]``, ``wf_fill_tag[5i]`` to
   ``[5i+4]``, then for each bit ``j`` from ``65i`` to ``65i+64`` the pair ``wf_spill_data[j]``,
   ``wf_fill_data[j]``.

Each spill bit sits beside the fill bit of the same register bit, so that both meet the same column of the
working file.

South edge
^^^^^^^^^^

#. ``l2_req_valid``, ``l2_req_write``, ``l2_req_credit``, ``l2_rsp_valid``, ``l2_rsp_error``,
   ``l2_rsp_credit``
#. ``l2_req_mask[0]`` to ``[3]``
#. ``l2_req_addr[0]`` to ``[42]``
#. For each bit ``j`` from 0 to 255 the pair ``l2_req_data[j]``, ``l2_rsp_data[j]``.

Port bit ``l2_req_addr[i]`` carries address bit ``i + 5``, so the 43 pins carry address bits 5 to 47.

West edge
^^^^^^^^^

#. ``br_valid``, ``br_op[0]`` to ``[1]``, ``br_tag[0]`` to ``[4]``, ``br_sof[0]`` to ``[6]``,
   ``br_sol[0]`` to ``[6]``, ``br_retire``, ``br_retire_tag[0]`` to ``[4]``, ``br_mispredict``,
   ``br_mispredict_tag[0]`` to ``[4]``
#. ``test_mode``, ``scan_en``, ``mbist_en``, ``mbist_done``, ``mbist_fail``, ``scan_in[0]`` to ``[11]``,
   ``scan_out[0]`` to ``[11]``
#. ``clk``, ``rst_n``, ``rse_ready``
#. ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``,
   ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``

``clk`` sits on the strip's centre line, where the block's clock trunk starts.

Port timing
-----------

Each port is registered next to its pins, except ``wf_fill_mask``, ``wf_fill_valid`` and
``wf_fill_commit``, which pass one gate after their register. The branch/frame inputs (``br_*``) pass only
the gate with ``rse_ready`` before their registers at the west edge, and every path from them keeps at
least 60 ps of setup slack at SS. The block is timed against these budgets, given as the time that the
outside takes within the cycle:

==================================  ===========  ============  ===========
ports                               clock        input, max    output, max
==================================  ===========  ============  ===========
``wf_*``                            ``clk``      470 ps        470 ps
``l2_*``                            ``clk``      590 ps        590 ps
``br_*``                            ``clk``      640 ps
``rse_ready``, ``mbist_done``,      ``clk``                    640 ps
``mbist_fail``
``apb_*``                           ``pclk``     4.5 ns        4.5 ns
==================================  ===========  ============  ===========

Minimum delays are zero. Port drivers are taken as ``BUFx2_ASAP7_75t_R`` and loads as 4 fF. Each budget
counts from the clock's mean arrival at the block's registers, so the SDC names one register clock pin as
the reference of every input and output delay, and you must time the block with its propagated clock tree.

The budgets hold in every mode. The modes differ in their clocks and in the test controls:

=========  ===============  ===============  ============================  ==================================
mode       ``clk``          ``pclk``         test controls                 resets and scan ports
=========  ===============  ===============  ============================  ==================================
``func``   1,176 ps         10 ns, async     ``test_mode``, ``scan_en``,   ``rst_n`` and ``presetn``
                                             ``mbist_en`` held at 0        asynchronous, each bounded by one
                                                                           period of its clock
``bist``   1,176 ps         10 ns, async     ``mbist_en`` at 1, the        as in ``func``
                                             others at 0
``shift``  10 ns            10 ns, timed     ``test_mode`` and             resets, ``scan_in`` and ``scan_out``
                            with ``clk``     ``scan_en`` at 1              take a quarter period (2.5 ns)
=========  ===============  ===============  ============================  ==================================

In ``func`` and ``bist`` the test inputs take a quarter of the core period (294 ps) outside the block. A
crossing between ``clk`` and ``pclk`` is bounded by one core period, without hold checks. ``make handoff``
writes the SDC of each mode of both levels with the mode already chosen (``rse_func.sdc``, ``rse_bist.sdc``,
``rse_shift.sdc`` and the bank's three), so that you need none of the project's Tcl to read them.

Clocks and resets
-----------------

``clk`` is the 850 MHz core clock and clocks everything but the APB slave, which runs on ``pclk`` at 100 MHz,
asynchronous to ``clk``. In scan shift both come from the tester at 100 MHz and are timed together. Both
resets are active low and synchronous inside the block, so their clocks must run while they are asserted.
Hold ``rst_n`` low for at least four ``clk`` cycles and ``presetn`` for at least four ``pclk`` cycles.

Release the resets in this order:

#. Start both clocks and keep ``mbist_en``, ``test_mode`` and ``scan_en`` low.
#. Release ``rst_n`` together with the reset of the L2 pipeline, so that the credit counters on both
   sides start from their parameters with no credit pulse.
#. Release ``presetn`` at any time, before or after ``rst_n``.
#. Wait for ``rse_ready`` before the front end, the working file or the L2 presents anything.
#. Wait for ``CORE_STATUS[0]`` before the APB master accesses any register other than ``ID`` and
   ``CORE_STATUS``.

``rse_ready`` is high once the core domain is out of reset and ``mbist_en`` is low. A reset of one domain
alone does the following at each port:

=========================  ==========================================  ==========================================
port                       ``rst_n`` alone                             ``presetn`` alone
=========================  ==========================================  ==========================================
``rse_ready``              falls, and rises again after the release    no change
``wf_`` spill channel      ``wf_spill_ready`` low, nothing accepted    no change
``wf_`` fill channel       ``wf_fill_valid`` low, queued beats lost    no change
``l2_`` requests           ``l2_req_valid`` low, request credits       no change
                           back at ``L2_REQUEST_CREDITS``
``l2_`` responses          ``l2_rsp_credit`` low, response credits     no change
                           back at ``BUFFER_DEPTH``
``br_``                    events, retires and mispredicts ignored,    no change
                           no tag live, first tag 0 after release
``mbist_done``,            low, BIST results cleared                   no change
``mbist_fail``
``apb_``                   ``ID`` and ``CORE_STATUS`` answer, every    access in progress aborted, a write that
                           other access ends with ``apb_pslverr``,     the core side has taken completes there,
                           setup values back to their reset values     ``apb_pready`` low during reset
=========================  ==========================================  ==========================================

After a core reset the block holds none of the working file's registers, so the working file must start
with an empty stack too, and the stack starts empty at position 0. The store's macros keep their contents,
but nothing refers to them afterwards. The first APB access after ``presetn`` rises is served normally.

Partners
--------

Front end
~~~~~~~~~

The front end presents at most one event a cycle, allocates tags in order and keeps at most 32 live,
at most eight spill orders and at most sixteen fill orders outstanding. It retires tags oldest first. A mispredict must reach the block and the
working file on the same clock edge, and the front end must leave the cycles after a mispredict free of
events, as the Centralia-RSE interface, section Branch/frame port, sets out together with the other exact
rules and every latency of this port.

Working file
~~~~~~~~~~~~

The working file sends the registers of each spill order in program order and in rising positions, and
takes fill beats from the block. Both channels are valid/ready, with a mask, a tag and a commit bit for
each lane. These duties are easy to miss:

* Place the lanes of a fill beat by position, not by group. A fill beat holds the four positions below the
  point that the fill stream has reached, each in the lane of its low two bits, so one beat can end one
  group and start the next (the Centralia-RSE interface, section Fill stream, gives the rule and an
  example). A spill beat still holds one group.
* Present a register for spilling only after every earlier fill of its position has transferred to you.
  After a return, the next call can spill positions that the return has just ordered filled, and the
  block serves that fill first, so waiting for it never deadlocks.
* Keep each register that you spilled recoverable until the tag of the spilling event retires. If that
  event is cancelled by a mispredict, the working file is said to hold those registers again, and the block
  does not send them back.
* Apply the discard rule at the mispredict edge. A lane that is not committed and whose tag's age is at or
  above that of the mispredicted tag is dropped from a fill beat that transfers on that edge or the next,
  and removed from a spill beat that is still waiting. You may drop valid on a beat left empty. This is the
  only case in which valid falls before a transfer.
* Raise the commit bit of each waiting lane whose tag retires. A fill lane whose tag retired in either of
  the two cycles before it transfers counts as committed even if its bit is still low.
* Present a spill register from the second cycle after its event. The block's order for it exists only
  from then on.
* Apply a mispredict or retire presented in cycle ``c`` to the spill beat that you present in cycle
  ``c+1``. If that beat comes straight from a register, gate its mask, valid and commit bits after the
  register with your own registered copy of the mispredict and retire. Note that this is one cycle earlier
  than the block treats its fill beat (cycle ``c+2``), because the block registers the branch/frame port
  first. The Centralia-RSE interface, section Discard rule, gives the exact cycles.

``wf_fill_ready`` may be held low for as long as you need, because the block absorbs all fill beats in
flight. The full rules are in the Centralia-RSE interface, section Working-file port.

L2 pipeline
~~~~~~~~~~~

The L2 serves requests in order, returns read responses in request order, and answers a read behind an
earlier write to the same address with the written data. A read asks for a whole 32-byte beat. Set
``l2_rsp_error`` on a beat whose data can't be trusted. The block then sets the NaT bit of every register
that it takes from that beat. Responses to reads that the block has cancelled are still sent, and the block
drops them and returns their credits. The backing-store format is in the Centralia-RSE interface, section
Backing-store format.

L2 credit parameters
~~~~~~~~~~~~~~~~~~~~

The L2 must match the block's credit parameters. Both sides start from these values at reset, and no
credit pulse is sent to set them up.

=======================  =======  ==========  ================================================================
parameter                default  range       what the L2 must do
=======================  =======  ==========  ================================================================
``L2_REQUEST_CREDITS``   8        1 and up    start with this many request entries free for the block, and
                                              return one ``l2_req_credit`` pulse for each request it frees
``BUFFER_DEPTH``         4        2 to 6      start with this many response credits, and present a response
                                              only while it holds one
``L2_MAX_READS``         16       fixed       be ready for this many reads outstanding at once
=======================  =======  ==========  ================================================================

At the default depth the block sustains one background beat a cycle when the L2 can present a response in
the cycle after it receives a credit. The derivation is in the Centralia-RSE specification, section L2
buffers and credits.

Supply
------

The block's supply pins are the straps of its M9 mesh: 34 ``VDD`` and 35 ``VSS`` straps, 1.6 um wide, each
net's straps 10.8 um apart, running north to south over the full height. Connect your grid to them from above, at
every strap. The LEF also lists, as parts of the same two pins, the ends of the rails and of the M6 and M8
straps at the east and west edges. They are not meant for connection.

The static IR drop limit of 3% a rail is shared out between the levels, since their drops add: 2% in the
top level and 1% in each bank. The sign-off of release 1.0 measured 1.56% on ``VDD`` and 1.51% on ``VSS`` in the
top, and 0.18% and 0.16% in a bank. Your grid's drop down to the M9 straps comes on top of these, and the macro
power behind them is an estimate (see Estimates).

Crosstalk and noise
-------------------

The block was routed with the router's crosstalk cures turned off, and its sign-off ran no noise analysis
and no crosstalk delay analysis. Timing reads each coupling capacitor as a capacitor to ground, so a
neighbour that switches the other way is not counted. The figures below describe the coupling of the
layout so that you can judge it in your own analysis. They come from ``make crosstalk`` on the routed top
of each release, which reads the extracted parasitics that the hand-off gives as ``rse.spef`` and the
routed DEF of the same run. The release 1.1 figures are from the routed top of release 1.1, and the
release 1.0 figures from that of commit 7fec6b8.

=================================================  ===========  ===========
figure                                             release 1.0  release 1.1
=================================================  ===========  ===========
nets                                               70,800       71,179
capacitance to ground                              87.08 pF     95.72 pF
coupling capacitance, each capacitor counted once  23.74 pF     25.99 pF
coupling share of the total                        21.4%        21.4%
nets of 5 fF or more                               7,731        8,687
of those, coupling at least 0.3 of their total     5,628        6,238
of those, coupling at least 0.5 of their total     2,142        2,027
of those, coupling at least 0.7 of their total     56           45
=================================================  ===========  ===========

The nets with the most coupling are long repeated nets and the block's own output ports. In release 1.1
the L2 request data, the fill data and the APB read data couple most among the ports:

====================  ========  ========  ========
net                   total fF  coupling  coupling
                                fF        ratio
====================  ========  ========  ========
``net728``            37.44     25.88     0.69
``l2_req_data[61]``   37.64     24.44     0.65
``net698``            36.04     23.35     0.65
``apb_prdata[12]``    43.28     22.95     0.53
``wf_fill_data[9]``   38.83     22.03     0.57
``wf_fill_data[45]``  39.09     21.88     0.56
====================  ========  ========  ========

Over the banks the top routes on M6 (east-west) and M7 (north-south). In release 1.1, of its 43,810 um of
M6 there, 18,115 um run on a track next to another net's wire, and of its 31,355 um of M7, 7,282 um. The
longest such runs reach 43 um, nearly the height of a bank, and their pairs couple about 0.1 fF for each um
of run:

=======  =====  ==========================  ==============  ======================
length   layer  tracks                      coupling of     nets
                                            the pair
=======  =====  ==========================  ==============  ======================
43.2 um  M7     x 322.576 and 322.640       5.58 fF         ``net8871``,
                                                            ``net8872``
42.6 um  M7     x 300.112 and 300.176       4.71 fF         ``net8873``,
                                                            ``net8874``
39.9 um  M7     x 123.792 and 123.856       4.17 fF         ``net4463``,
                                                            ``net4466``
37.1 um  M7     x 60.752 and 60.816         3.92 fF         ``net2346``,
                                                            ``net9983``
=======  =====  ==========================  ==============  ======================

The sign-off command extracts the layout again with its own rules, which ground every coupling capacitor
below 0.1 fF and split the wire capacitance differently. Its SS parasitics of release 1.0 gave a coupling
share of 40.6% (35.82 pF of coupling, 52.34 pF to ground), so the share depends on the extraction. Noise
and crosstalk delay themselves, coupling inside the banks and wires that cross on adjacent layers were not
measured.

Memory BIST
-----------

BIST runs March C- over all 18 macros at the full core clock, in three groups so that no more than eight
macros are active in a cycle. The registers are described in the Centralia-RSE interface, section
Registers. To run BIST:

#. Raise ``mbist_en`` and keep it static for the whole run. ``rse_ready`` falls.
#. Write 1 to ``BIST_CONTROL[0]`` over APB.
#. Wait for ``mbist_done``, or poll ``BIST_STATUS[1]``. A run takes at most 6,500 core cycles.
#. Read the result registers below. ``BIST_FAIL_MAP`` gives every failing macro of the run at once.
#. Lower ``mbist_en`` and reset the core domain through ``rst_n``, because the run has overwritten the
   store and the checkpoints.

==================  ==========  ==================================================================
result              where       meaning
==================  ==========  ==================================================================
done                pin         ``mbist_done``, also ``BIST_STATUS[1]``, high once the run has
                                ended
fail                pin         ``mbist_fail``, also ``BIST_STATUS[2]``, high if any macro failed
first failure       register    ``BIST_FAIL``: ``[4:0]`` macro (bank ``b`` low ``2b``, high
                                ``2b+1``, checkpoints 16 and 17), ``[15:8]`` address, ``[31]``
                                valid
failing macros      register    ``BIST_FAIL_MAP``: bit ``m`` set when macro ``m`` failed, numbered as
                                in ``BIST_FAIL`` (release 1.2)
run length          register    ``BIST_STATUS[28:16]``, core cycles of the last run
==================  ==========  ==================================================================

Both pins and the registers hold until the next start or a core reset. Lowering ``mbist_en`` during a run
stops it without setting done.

Scan
----

The block has 12 chains from ``scan_in[i]`` to ``scan_out[i]``. In release 1.3 each holds 1,158 or 1,159
flops, the 18 flops of the BIST fail map included. Each bank carries one segment of 159 flops on chain 5
or chain 6. The registers behind the engine's clock gates shift like any other, because ``scan_en`` opens
every gate. The spare flops are on no chain. The scan description of the hand-off gives the order of
every chain.
Chain 0 begins with the flops of the APB slave and passes to ``clk`` through one lockup latch. Every scan
flop of the kit drives its next scan input from QN, so a chain inverts when it holds an odd number of
flops.

To shift:

#. Hold ``test_mode`` high and ``mbist_en`` low for the whole test. Each collar then passes its macro's
   write data to the read side, so that capture never sees a macro output, and both resets follow their
   pins.
#. Hold ``rst_n`` and ``presetn`` high, unless the pattern drives them.
#. Raise ``scan_en`` and pulse ``clk`` and ``pclk`` together at up to 100 MHz (10 ns). A flush takes as many
   cycles as the longest chain.
#. Lower ``scan_en`` for capture.

Keep ``test_mode``, ``scan_en`` and ``mbist_en`` low in functional use.

Scan description
~~~~~~~~~~~~~~~~

``make handoff`` traces every chain through the routed netlist, buffers and inverters included, and writes
``rse_scan.txt`` (the top, with each bank's cells in place) and ``rse_bank_scan.txt``. The format is one
record a line, and lines beginning with ``#`` are comments:

=======================================================  ====================================================
record                                                   meaning
=======================================================  ====================================================
``design NAME``                                          the module of the netlist
``constant PORT VALUE``                                  a port held for the whole scan test
``shift_enable PORT VALUE``                              the port and value that select shift
``shift_period NS``                                      the shift clock period in ns
``chains N``                                             the number of chains
``chain I in PORT out PORT length N inverts P``          start of chain ``I``: its ports, its number of flops
                                                         and whether ``scan_out`` shows the inverse of what
                                                         entered at ``scan_in``
``cell K CLOCK EDGE P CELL INSTANCE``                    flop ``K`` of the chain, counted from ``scan_in``
                                                         (1 is nearest), with its clock port, its active edge
                                                         (``rise`` or ``fall``), the parity ``P`` of the
                                                         inversions between ``scan_in`` and its scan input,
                                                         its library cell and its instance path
``lockup - CLOCK PHASE P CELL INSTANCE``                 a lockup latch, transparent while its clock is at
                                                         ``PHASE`` (``low`` or ``high``), not counted in the
                                                         length
``segment INSTANCE MODULE polarity P``                   a hardened block's segment starts here, and its
                                                         cells follow as ``INSTANCE/NAME``
``end``                                                  end of the chain
=======================================================  ====================================================

After a load, flop ``K`` holds the bit that entered at ``scan_in`` ``K - 1`` shifts before the last,
inverted when ``P`` is 1. The writer fails if a chain forks, ends elsewhere than a ``scan_out`` port, or holds a flop whose
scan enable or clock does not come from a port. ``make scan-shift`` compares the description with the chain
report of scan insertion, element by element, and with the length and inversion of each chain that its
simulation of the routed netlist measures.

Release database
----------------

Release 1.3 is built from its own sources: make rebuilds both levels from RTL to GDS. It has the
function of release 1.2, whose BIST fail map (the Centralia-RSE interface, section BIST registers) was an
ECO on the routed top of release 1.1 and is now part of the RTL, on the same outline, pins and pin order.
Its layout is new: the engine's wide registers load on clock gates, and the top carries spare cells (see
Spare cells), so that a later change can be made in metal alone.

Spare cells
-----------

The top's layout carries groups of spare cells spread evenly over its standard-cell area, in the west end,
the central column and the bands above and below the banks. Each group contains these cells, all of the
RVT library (``_ASAP7_75t_R``):

==================  =================  ============================================================
cell                kind in the name   use
==================  =================  ============================================================
``SDFHx1``          ``flop``           scan flop
``INVx1``           ``inv1``           inverter
``INVx2``           ``inv2``           inverter
``BUFx2``           ``buf2``           buffer
``NAND2x1``         ``nand2``          gate
``NOR2x1``          ``nor2``           gate
``AOI21x1``         ``aoi21``          gate
``OAI21x1``         ``oai21``          gate
``AO22x1``          ``ao22``           2:1 multiplexer, since the library has no MUX2 cell
``TIEHIx1``         ``tiehi``          tie high, output open
``TIELOx1``         ``tielo``          tie low, output open
``TIELOx1``         ``tie_cell``       drives every input of the group on net ``spare_gNN_tie``
==================  =================  ============================================================

Cells are named ``spare_gNN_KIND`` (for example ``spare_g07_nand2``), with groups numbered from west to
east. Every input of a group, the flop's ``D``, ``SI``, ``SE`` and ``CLK`` included, is tied low by the
group's own tie cell, and every output is left open. The flop's clock is tied low, so it is on no clock
net and the clock tree does not reach it.

The number of groups is set when the layout is built. The spare area is 1% of the standard-cell area of
the floorplanned netlist, after the scan flops have replaced the plain ones, and a square grid of points is
laid over the core with its pitch chosen so that the points clear of the macros and their halos come nearest
to that area. Because the grid is square over a 5:1 strip, its count moves by a row or a column of points at
a time. On the top of release 1.3 the script logs ``48881 cells of 8484.6 um2, 1% is 84.8 um2, 70 groups of
1.210 um2 wanted`` and places 80 groups of 12 cells on a pitch of 15.0 um: 960 cells and 96.8 um2, 1.14% of
that area.

The groups are placed before the first global placement. Each is a cluster of about 1.5 x 1.6 um on legal,
free sites within 2.16 um of its grid point, clear of the macro halos, the tap cells, placement blockages
and the grid's M2 cuts below the M5 straps. The cells are ``FIXED``, and the cells and tie nets are marked
``dont_touch``, so that placement, timing repair, the clock tree, routing and filler insertion leave them
as they are. The script stops when a group can't be placed whole. The floorplan check reports the starting
utilization without the spare cells, as the target counts it, and beside it the figure with them.

The checks treat the spare cells as follows, as seen in the sign-off of release 1.3:

=================  =====================================================================================
check              treatment
=================  =====================================================================================
scan               not stitched. Scan insertion, the floorplan check and the scan shift simulation leave
                   every ``spare_`` cell out, so that chain lengths and balance are those without them.
LVS                ordinary cells of the netlist and the layout; the sign-off command's ``lvs`` passes
equivalence        cells without loads: the placed netlist is proved equal to the synthesized one, and
                   the sign-off command's ``equiv`` passes on the routed netlist
structure          the sign-off command's ``structure`` check passes: the tie cells' constant outputs
                   drive spare inputs alone, and no open output is reported
timing             the flop's clock is tied low, so it is on no clock; its pins are not endpoints
=================  =====================================================================================

In the routed top of release 1.3 all 960 spare cells stand ``FIXED`` at the places of ``spare_cells.txt``
after the clock tree, routing, filler insertion and the routed repair, and none is on a chain.

``make handoff`` copies the list of spare cells to ``rse_spare_cells.txt``. After a header line it holds one
line per cell: name, master, x and y of the lower-left corner in um, and group.

Hand-off files
--------------

``make handoff`` builds both routed databases and writes the files below to ``build/handoff/rse`` and
``build/handoff/rse_bank``. The top's files cover the whole block. The bank's files are needed only if you
time or check the top with the banks as separate blocks.

========================================  =============================================  ==========================
file (top; the bank's are named alike)    contents                                       top's file taken from
========================================  =============================================  ==========================
``rse.gds``                               layout with the banks merged                   routed top
``rse.lef``                               abstract with pins, blockages and supplies     routed top
``rse_slow.lib``, ``rse_fast.lib``,       timing model of the ports at SS (0.63 V,       routed top
``rse_typical.lib``                       100 C), FF (0.77 V, 0 C) and TT (0.70 V,
                                          25 C), one file each
``rse.v``                                 scan-inserted, routed netlist                  routed top
``rse_scan.txt``                          scan chains, see Scan description              routed top
``rse_spare_cells.txt``                   spare cells, see Spare cells (top only)        routed top
``rse.spef``                              extracted parasitics of the routed level       routed top
``rse_func.sdc``, ``rse_bist.sdc``,       constraints of one mode each, plain SDC        routed top
``rse_shift.sdc``
``rse_pins_north.txt``,                   pins of each edge in order, with layer and     routed top
``rse_pins_south.txt``,                   position in um
``rse_pins_west.txt``
========================================  =============================================  ==========================

Each timing model is written from the routed level with its parasitics, in a session of its own corner,
from the layout's constraints without driving cells, so that the fast model keeps the fast clock-to-output
delays. The layout's constraints time the functional clocks with the test controls free.

``make handoff`` also runs two checks, and each can be run alone:

==========================  ===================================================================================
command                     what it checks
==========================  ===================================================================================
``make check-sdc``          each mode's SDC of both levels reads back in OpenSTA with the final netlist without a
                            warning, and holds the mode's clock period and case analysis
``make check-pin-order``    the top's pin files follow the lists of section Pin order and the order from which
                            the layout places the pins, on the layers in turn
``make scan-shift``         every chain of the routed top shifts in the simulator, and the scan description
                            agrees with it and with the chain report
==========================  ===================================================================================

``make test-pin-order`` and ``make test-scan-description`` plant a swapped pin and a tampered scan
description, and pass only when the checks report them.

Estimates
---------

The kit has one view of each memory, at 0.7 V and 25 C, and the kit's register file has no layout.
These figures rest on them:

* Every path that starts or ends at a macro is timed on its typical view at SS and FF too, with a 10%
  derate each way. Slack on such paths inside the block (for example the bank's hold from its BIST write
  register to a macro at FF) is an estimate.
* The GDS holds only the abstracts of both memories. Their cells in the GDS are empty.
* The IR-drop figures use 2.0 mW for each 256x34 macro and 1.0 mW for each 32x46 macro, as estimates.

The Liberty models and the SPEF come from the routed levels with extracted wires, not from estimates, but a
model's arcs inherit the memory views wherever a port's path meets a macro.
