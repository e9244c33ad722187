Centralia-RSE integration notes
===============================

Centralia-RSE is placed once in each core, in a strip between the core's execution partition to the north
and its L2 pipeline to the south. The working file connects to its north edge, the L2 pipeline to its south
edge, and the front end, APB, clocks, resets and test controls to its west edge. You need these notes if
you place the block in the core or build one of its partners. The behaviour at the ports and registers is
given in the Centralia-RSE interface, and the floorplan is derived in the Centralia-RSE specification.

Outline and layers
------------------

The block is a 5:1 rectangle with its long edges running east-west. The outline now in use is 410.4 x 82.08
um. It replaces the planned 333 x 66.5 um, because the synthesized cells take more area than the plan
estimated, and it is derived in the Centralia-RSE specification, section Outline now in use. The RTL is
frozen, and the specification's section Outline at RTL freeze gives the outline that its synthesized cells
alone would take. Signals use M1 to M7. M8 and M9 carry power only, and
the M9 straps of the block's mesh are its supply pins, so your grid connects to them from above. The block's
static IR drop is held to 3% (2% in the top level and 1% in each bank), and your grid's drop comes on top of
that.

Pin order
---------

=====  =======================================  =====  =================  ================
edge   interface                                pins   span               layers
=====  =======================================  =====  =================  ================
north  working-file port (``wf_``)              580    centre third       M5 and M7
south  L2 channel (``l2_``)                     565    centre third       M5 and M7
west   branch/frame, clocks, resets, test, APB  149    whole edge         M4 and M6
=====  =======================================  =====  =================  ================

Pins alternate between the two layers of their edge, in the order given. On the long edges the order runs
west to east, and on the west edge it runs north to south.

North edge
~~~~~~~~~~

#. ``wf_spill_valid``, ``wf_spill_ready``, ``wf_spill_mask[0]`` to ``[3]``, ``wf_spill_commit[0]`` to
   ``[3]``
#. ``wf_fill_valid``, ``wf_fill_ready``, ``wf_fill_mask[0]`` to ``[3]``, ``wf_fill_commit[0]`` to ``[3]``
#. For each lane ``i`` from 0 to 3: ``wf_spill_tag[5i]`` to ``[5i+4]``, ``wf_fill_tag[5i]`` to
   ``[5i+4]``, then for each bit ``j`` from ``65i`` to ``65i+64`` the pair ``wf_spill_data[j]``,
   ``wf_fill_data[j]``.

Each spill bit sits beside the fill bit of the same register bit, so that both meet the same column of the
working file.

South edge
~~~~~~~~~~

#. ``l2_req_valid``, ``l2_req_write``, ``l2_req_credit``, ``l2_rsp_valid``, ``l2_rsp_error``,
   ``l2_rsp_credit``
#. ``l2_req_mask[0]`` to ``[3]``
#. ``l2_req_addr[0]`` to ``[42]``, which carry address bits 5 to 47 (port bit ``i`` is address bit
   ``i + 5``)
#. For each bit ``j`` from 0 to 255 the pair ``l2_req_data[j]``, ``l2_rsp_data[j]``.

West edge
~~~~~~~~~

#. ``br_valid``, ``br_op[0]`` to ``[1]``, ``br_tag[0]`` to ``[4]``, ``br_sof[0]`` to ``[6]``,
   ``br_sol[0]`` to ``[6]``, ``br_retire``, ``br_retire_tag[0]`` to ``[4]``, ``br_mispredict``,
   ``br_mispredict_tag[0]`` to ``[4]``
#. ``test_mode``, ``scan_en``, ``mbist_en``, ``mbist_done``, ``mbist_fail``, ``scan_in[0]`` to ``[11]``,
   ``scan_out[0]`` to ``[11]``
#. ``clk``, ``rst_n``, ``rse_ready``, with ``clk`` on the strip's centre line
#. ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``,
   ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``

Timing at the pins
------------------

Each port is registered next to its pins, except ``wf_fill_mask``, ``wf_fill_valid`` and
``wf_fill_commit``, which pass one gate after their register. The branch/frame inputs (``br_*``) pass only
the gate with ``rse_ready`` before their registers at the west edge. The block is timed against these budgets,
given as the time that the outside takes within the cycle. Port drivers are taken as ``BUFx2_ASAP7_75t_R``
and loads as 4 fF.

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

Minimum delays are zero. ``rst_n`` and ``presetn`` are asynchronous to their clocks.

Parameters
----------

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

Reset and ``rse_ready``
-----------------------

Reset the L2 pipeline with ``rst_n``, so that the credit counters on both sides start together. Both
resets are synchronous inside the block, so its clocks must run while they are asserted. Hold ``rst_n`` low
for at least four ``clk`` cycles and ``presetn`` for at least four ``pclk`` cycles.

``rse_ready`` is high once the core domain is out of reset and ``mbist_en`` is low. The partners on
``clk`` must wait for it:

============  =============================================================================================
partner       duty
============  =============================================================================================
front end     Present no event, retire or mispredict while ``rse_ready`` is low. After a core reset the
              stack starts empty at position 0, and no tag is live.
working file  Present no spill beat and expect no fill beat while ``rse_ready`` is low. After a core reset
              the block holds none of your registers, so the working file must start with an empty stack
              too.
L2            Present no response and no credit before ``rse_ready`` rises. The block sends no request
              while it is low.
APB master    The master need not wait. ``ID`` and ``CORE_STATUS`` always answer, and an access to any other
              register while the core domain is in reset ends with ``apb_pslverr``.
============  =============================================================================================

A reset of the APB domain alone (``presetn``) disturbs nothing on the ``clk`` side, and ``rse_ready``
stays as it is.

Front end
---------

The front end presents at most one event a cycle, allocates tags in order and keeps at most 32 live, at
most eight spill orders and at most sixteen fill orders outstanding. It retires tags oldest first. A
mispredict must reach the block and the working file on the same clock edge, and the front end presents no
event in the cycle of a mispredict or in the cycle after it. The exact rules are in the Centralia-RSE
interface, section Branch/frame port.

Working file
------------

The working file sends the registers of each spill order in program order and in rising positions, and
takes fill beats from the block. Both channels are valid/ready, with a mask, a tag and a commit bit for
each lane. These duties are easy to miss:

* Present a register for spilling only after every earlier fill of its position has transferred to you.
  After a return, the next call can spill positions that the return has just ordered filled, and the
  block serves that fill first, so waiting for it never deadlocks.
* Keep each register that you spilled recoverable until the tag of the spilling event retires. If that
  event is cancelled by a mispredict, the working file is said to hold those registers again, and the block
  does not send them back.
* Apply the discard rule at the mispredict edge. A lane that is not committed and whose tag's age is at or
  above that of the mispredicted tag is dropped from a fill beat that transfers on that edge or the next
  and removed from a spill beat that is still waiting. You may drop valid on a beat left empty. This is the
  only case in which valid falls before a transfer.
* Raise the commit bit of each waiting lane whose tag retires. A fill lane whose tag retired in either of
  the two cycles before it transfers counts as committed even if its bit is still low.
* Apply a mispredict or retire presented in cycle ``c`` to the spill beat that you present in cycle
  ``c+1``. If that beat comes straight from a register, gate its mask, valid and commit bits after the
  register with your own registered copy of the mispredict and retire. The block registers the branch/frame
  port first, so the fill beat that you see in cycle ``c+1`` can still carry such lanes, and the one in
  cycle ``c+2`` has been treated.
* Present a spill register from the second cycle after its event. The block's order for it exists only
  from then on.

``wf_fill_ready`` may be held low for as long as you need, because the block absorbs all fill beats in
flight. The full rules are in the Centralia-RSE interface, section Working-file port.

L2 pipeline
-----------

The L2 serves requests in order, returns read responses in request order, and answers a read behind an
earlier write to the same address with the written data. A read asks for a whole 32-byte beat. Set
``l2_rsp_error`` on a beat whose data can't be trusted. The block then sets the NaT bit of every register
that it takes from that beat. Responses to reads that the block has cancelled are still sent, and the block
drops them and returns their credits. The backing-store format is in the Centralia-RSE interface, section
Backing-store format.

Memory BIST and scan
--------------------

The BIST register map is in the Centralia-RSE interface, section Registers. To run BIST:

#. Raise ``mbist_en`` and keep it static for the whole run. ``rse_ready`` falls.
#. Write 1 to ``BIST_CONTROL[0]`` over APB.
#. Wait for ``mbist_done``, or poll ``BIST_STATUS[1]``. A run takes at most 6,500 core cycles.
#. Read ``mbist_fail`` or ``BIST_STATUS[2]``, and ``BIST_FAIL`` for the first failing macro and address.
#. Lower ``mbist_en`` and reset the core domain through ``rst_n``, because the run has overwritten the
   store and the checkpoints.

For scan, drive ``test_mode`` high and ``scan_en`` high for shift, at up to 100 MHz on both ``clk`` and
``pclk``. The 12 chains run from ``scan_in[i]`` to ``scan_out[i]``. Keep ``test_mode``, ``scan_en`` and
``mbist_en`` low in functional use.

Hand-off views
--------------

Each level is handed off with the views below. The top's views cover the whole block. A bank's views are
needed only if you time or check the top with the banks as separate blocks.

=================  ===========================================  =========================================
view               contents                                     corners or modes
=================  ===========================================  =========================================
GDS                layout, banks and macros merged
LEF                abstract with pins, blockages and supplies
Liberty            timing model of the block's ports            SS, FF and TT, one file each
netlist            scan-inserted, routed Verilog netlist
SPEF               extracted parasitics of the routed level     one extraction
SDC                the project's constraints                    ``func``, ``bist`` and ``shift``
=================  ===========================================  =========================================

``make handoff`` builds both levels to GDS and writes these views to ``build/handoff/rse`` and
``build/handoff/rse_bank``. Each timing model is written in a session of its own corner, from constraints
without driving cells, so that the fast model keeps the fast clock-to-output delays. The SDC selects its
mode from the environment variable ``SIGNOFF_MODE``. With the variable unset or empty it gives the layout
flow's mode, the functional clocks with the test controls left free, so set it for sign-off. The register files have no layout in the kit, so the GDS holds
their abstracts only, and their timing is the kit's typical view at every corner.
