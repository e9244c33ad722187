Buffer depth and cell count
===========================

The specification plans about 48,000 cells in all and lets ``BUFFER_DEPTH`` (the depth of the L2 write
and fill buffers) lie between 2 and 6 to move the size. The top was synthesized at every legal depth from
one snapshot of the RTL taken during the second timing round, with the bank as a hardened cell. Synthesis
counts the bank once per copy as a cell, so the totals below replace those eight cells by the bank's own
680 cells (159 registers, two SRAMs and two clock gates).

=============  ==========  ==============  ==========================
BUFFER_DEPTH   top cells   top registers   cells in all (top + 8 x 680)
=============  ==========  ==============  ==========================
2              48,192      10,366          53,624
3              50,249      10,974          55,681
4              51,958      11,578          57,390
5              53,978      12,182          59,410
6              55,099      12,784          60,531
=============  ==========  ==============  ==========================

The first synthesis of the complete RTL, before the timing rounds, counted 46,484 top cells (9,380
registers) and 680 bank cells, 51,916 in all at depth 4. The timing rounds added about 2,200 registers,
mostly the store request flops in front of the banks, the deferred access and one more beat in the fill
output queue and the L2 request buffer.

Depth 2 comes nearest to 48,000 cells, but it can't carry the sustained L2 traffic. A response credit
returns four cycles after its response arrives, so two fill-buffer entries carry at most half a beat a
cycle. A scratch simulation of the workload run at depth 2 read 0.500 beats a cycle from L2 and wrote
0.600 (the bench's L2 model still granted four response credits there, so the block also flagged protocol
error 6). The specification's goal is one beat a cycle each way, which depth 4 meets (1.000 and 1.000 in
the bench). ``BUFFER_DEPTH`` therefore stays at 4, and the specification's planned size is corrected to
the measured count instead: about 57,400 cells in all at this snapshot, 19% over the plan's estimate,
mostly because the plan counted about 0.11 um2 a cell and the engine keeps about 11,600 registers.
