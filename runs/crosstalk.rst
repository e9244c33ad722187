Coupling of the routed top
==========================

The router's crosstalk cures are off at the top (the record Top level on the outline at RTL freeze gives
the reason), and sign-off runs no noise or crosstalk delay analysis. ``make crosstalk`` measures what an
integrator needs instead: from the top's extracted parasitics, the capacitance to ground and the coupling
capacitance, the share of coupling, and the nets and net pairs with the most coupling; from the routed DEF,
the wires of the top that run on adjacent tracks of one layer over the banks, joined into runs for each net
pair. The integration notes, section Crosstalk and noise, carry the figures of release 1.0.

The release figures were made with::

   make crosstalk CROSSTALK_RESULTS=<release build>/flow/rse/results \
       CROSSTALK_BANK_LEF=<release build>/flow/rse_bank/views/rse_bank.lef \
       CROSSTALK_RUN="release 1.0 (7fec6b8), routed top"

on the routed build of release 1.0 (commit 7fec6b8). The script read 70,800 nets and
1,405,044 coupling capacitors, checked that every net's capacitors add up to its total, and traced 730,395
straight wires, 12,581 pieces of them over the banks, none off its track. It took 15 s.

::

   nets                 70800
   ground capacitance   87.084 pF
   coupling capacitance 23.738 pF (each capacitor once)
   coupling share       21.4% of 110.823 pF
   coupling ratio       7731 nets of 5 fF or more: 5628 at 0.3 or more  2142 at 0.5 or more  56 at 0.7 or more
   M6      34234.8 um of wire,   12460.0 um beside another net on the next track
   M7      20181.8 um of wire,    3696.8 um beside another net on the next track
     45.22 M7    y     93.648, 93.712         16.34    61.56        4.65  _050497_  _050498_
     43.52 M6    x     42.256, 42.320         71.76   115.28        4.67  net10266  net11105

The same script on ``halo_1``, the top on the narrower central column (the record Central column narrowed
for the east-edge halo), gives nearly the same figures:

============================================  ===========  ===========
figure                                        release 1.0  halo_1
============================================  ===========  ===========
capacitance to ground                         87.08 pF     88.16 pF
coupling capacitance                          23.74 pF     23.82 pF
coupling share                                21.4%        21.3%
nets of 5 fF or more, ratio 0.5 or more       2,142        2,119
largest coupling of one net                   21.09 fF     24.31 fF
largest coupling of one port                  20.24 fF     22.45 fF
M6 over the banks beside another net          12,460 um    11,494 um
M7 over the banks beside another net          3,697 um     4,694 um
longest run on adjacent tracks                45.2 um, M7  47.6 um, M6
============================================  ===========  ===========

The sign-off command extracts the layout again with its own rules. Its SS parasitics of release 1.0, read
by the same script, give 52.34 pF to ground and 35.82 pF of coupling, a share of 40.6%, and 5,861 nets of 5
fF or more at a ratio of 0.5 or more. Its extraction grounds every coupling capacitor below 0.1 fF and
splits the wire capacitance differently from the router's, so the share depends on the extraction. The
integration notes give both readings.

The same script on the routed top of release 1.1, run on the working build whose top DEF equals that of
the release's clean checkout (commit 5b34acb), read 71,179 nets and 1,549,252 coupling capacitors, and
traced 774,831 straight wires, 17,858 pieces of them over the banks, none off its track:

::

   ground capacitance   95.720 pF
   coupling capacitance 25.986 pF (each capacitor once)
   coupling share       21.4% of 121.706 pF
   coupling ratio       8687 nets of 5 fF or more: 6238 at 0.3 or more  2027 at 0.5 or more  45 at 0.7 or more
   M6      43810.3 um of wire,   18115.4 um beside another net on the next track
   M7      31354.6 um of wire,    7282.3 um beside another net on the next track
     43.16 M7    y     322.576, 322.640       13.50    56.66        5.58  net8871  net8872

The integration notes give both releases. Not measured: noise and crosstalk delay themselves, which need switching windows and an analysis that
neither the flow nor sign-off runs here; coupling inside the banks, whose parasitics are a file of their
own; and wires that cross on adjacent layers, which the parallel runs leave out.
