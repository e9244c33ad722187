Central column narrowed for the east-edge halo
==============================================

In release 1.0 banks 4 to 7 followed a central column of 124.848 um, and bank 7 ended 0.108 um from the east
edge, inside the macro halo of 0.54 um that every other macro keeps. A block abutting on the east would
meet bank metal at the boundary. Commit ca2b37a narrows the column by one step of the 0.432 um grid to
124.416 um, so that banks 4 to 7 keep the grid that their pins need and bank 7 ends exactly one halo from
the edge. The floorplan check now fails any top macro inside its halo of an edge (commit 8b99816).

``halo_1`` took the top of commit ca2b37a from synthesis to GDS at eight threads, with the bank of release
1.0 unchanged. The macro stage placed:

::

   rse macros: u_bank_3 R0 at (120.960 13.500) to (146.880 61.560)
   rse macros: u_bank_4 R0 at (271.296 13.500) to (297.216 61.560)
   rse macros: u_bank_7 R0 at (349.056 13.500) to (374.976 61.560)
   check_floorplan: ok   every macro at least its halo (0.54 x 0.54 um) inside the die, nearest u_bank_7 at 0.540 um from the east edge
   check_floorplan: ok   banks 0 to 7 in a row on the centre line, central column 124.416 um

Placement legalized with a mean displacement of 0.2 um, and the starting utilization stays at 54.4% (60.8%
flat at placement). Global routing ended with no gcell edge short of tracks, as in release 1.0, and its
congested edges total 1,251 against 959. They lie where they did before, at the column's west mouth above
and below the east end of bank 3. The banks that moved have none beside them:

==================  ===============  ===============
x of the gcell, um  release 1.0      halo_1
==================  ===============  ===============
75 to 125           51               101
125 to 150          851              1,044
150 to 275          57               106
275 to 375.5        0                0
==================  ===============  ===============

The totals fall within the spread of the earlier runs on this outline (620 to 1,437, in the record Top
level on the outline at RTL freeze).
After the repair at global routing the router left an overflow of 215 tracks for detailed routing, against
601, and detailed routing finished with no violation.

=======================  =====================  =====================
figure                   release 1.0            halo_1
=======================  =====================  =====================
central column           124.848 um             124.416 um
bank 7 to the east edge  0.108 um               0.540 um
setup, SS                +10.3 ps               +37.0 ps
hold                     +13.5 ps               +13.1 ps
setup, sign-off          +20.95 ps              +48.26 ps
hold, sign-off           +5.96 ps               +12.97 ps
congested edges, GRT     959                    1,251
overflow left, GRT       601                    215
router violations        0                      0
cells, macros included   69,382                 68,104
standard-cell area       10,360.0 um2           10,272.0 um2
=======================  =====================  =====================

The first two timing rows are the flow's own final report, and the sign-off rows come from the sign-off
command's ``slack`` and ``electrical`` checks, which passed on ``halo_1`` (54 and 19 items) as on release
1.0. Its early run on the placed top passed as well (placement, exceptions, constrained and sdc). The
standard-cell area counts the top's cells without fill, decap and tap cells from each final DEF and the
cells' LEF sizes, so both columns are counted alike.

The floorplan check on the final database first failed: chains 8 and 10 broke and 388 scan flops were
on no chain, because routed repair had sized an inverter on chain 8 (``rebuffer6918``) up to CKINVDCx16,
which the trace did not pass. The scan description stopped at the same place. Commit ba75f2e lets both
pass CKINV cells, after which the check passes with 12 chains of 1,151 to 1,152 flops.

Not run on ``halo_1``: the rest of the sign-off command (the DRC deck, LVS, IR drop and the grid among it),
flat timing, the clock report and the hand-off views. The bank was not built again.
