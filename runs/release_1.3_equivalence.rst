Equivalence of release 1.3 with release 1.2
===========================================

Release 1.3 clocks the large register groups of the engine (the L2 port's request queue, read tracking
and fill buffer, the fill output queue, the fill order queue, and the front end's checkpoint tops and
state, and the spill input buffer) on clock gates of their own in place of enable multiplexers. The function at the ports must stay
that of release 1.2, whose RTL is commit 2b84181. ``make release-equivalence`` proves it, and you can run
it from any checkout that holds that commit.

Direct proof
------------

The natural job compares the RTL of release 1.2 with that of release 1.3 from reset, with both clocks,
the resets of the existing proofs and ``scan_en`` held low. It did not reach an answer.

=========================================================  ==========================================
Candidate                                                  Outcome
=========================================================  ==========================================
RTL of release 1.3                                         refused, the checker reads word-level
                                                           cells only on the golden side
netlist of release 1.3, registers free                     no answer after 894 s on 8 threads, 12,347
                                                           points undecided
the same, guided by the inner stages of its synthesis      no answer after 420 s on 4 threads
netlist of release 1.3, registers paired by name           no answer after 171 s, 74 bits of the
                                                           golden's word registers found no partner
                                                           (``l2_req_addr`` among them)
=========================================================  ==========================================

A gated register and its twin with an enable multiplexer agree only in the states that the design can
reach, so the free search had to relate about 12,700 registers from reset. Pairing by name could not take
the place of that search, because the reference names whole words while the netlist names bits, and a
paired proof cannot take an x of the RTL (reads past the end of the five-entry queues) as any value.

Proof in three steps
--------------------

The target synthesizes the top of release 1.2 from the checkout's history with the current synthesis
script, and then proves:

#. the RTL of release 1.2 against its netlist, from reset, as continuous integration proves the top;
#. the RTL of release 1.3 against its netlist, in the same way;
#. the netlist of release 1.2 against that of release 1.3, register by register, with each clock gate
   taken as the enable of the flip-flops behind it.

Synthesis keeps the RTL's register names, so every flip-flop of the two netlists pairs by name, and the
last step compares next-state functions alone. Together the steps show that the synthesized top of
release 1.3 behaves from reset as the RTL of release 1.2 does, and as its own RTL does.

::

   release-equivalence 1.2: proved (exit 0) in 31 s
   release-equivalence 1.2: 1609 of 1609 points compared, 0 differences
   release-equivalence 1.3: proved (exit 0) in 26 s
   release-equivalence 1.3: 1894 of 1894 points compared, 0 differences
   release-equivalence 1.2-1.3: proved (exit 0) in 22 s
   release-equivalence 1.2-1.3: 12633 registers paired, 7258 of them under another cell name, unpaired 0 in the golden and 95 in the candidate, clock gates taken as enables 0 and 95
   release-equivalence 1.2-1.3: 26875 of 26875 points compared, 0 differences
   release-equivalence: PASS, the top of release 1.3 is proved equal to that of release 1.2 from reset, with scan_en low

======================================  ============  ============  ===========  ======  ======
Step                                    Golden        Candidate     Points       Result  Time
======================================  ============  ============  ===========  ======  ======
release 1.2 RTL to its netlist          RTL           58,215 cells  1,609        proved  31 s
release 1.3 RTL to its netlist          RTL           48,801 cells  1,894        proved  26 s
release 1.2 to release 1.3, netlists    12,633 regs   12,633 regs   26,875       proved  22 s
======================================  ============  ============  ===========  ======  ======

These figures are from a run at commit 9400d9c on 4 threads, whose RTL is that of the release (7216a62). The 7,258 registers
under another cell name are those that lost their enable cell to a clock gate, and the 95 registers of
the candidate without a partner are the clock gates themselves. An earlier run, before the spill input
was gated, found 6,026 and 87.

What the proof leaves out: glitches on clocks and resets (``control_rule: off``), the scan path through
the gates' test enable (``scan_en`` is held low, and the scan shift simulation of the routed top covers
shift), and reads past the end of the five-entry queues, where the first two steps let the netlist hold
any value. The copies of clock gates that the clock trunk makes in layout come after these netlists; the
sign-off command's ``equiv`` check compares the synthesized netlist with the routed one, copies included.

Planted fault
-------------

``make test-release-equivalence`` synthesizes a copy of release 1.3 in which the clock gate of entry 0 of
the L2 request queue opens on every push, without the tail decode (``tests/cases/release_gate_fault.patch``).
The last step then fails with a difference at the port ``l2_req_addr[1]`` after 26 cycles from reset, and
names that clock gate as the suspect. The test passes only on that failure.

What is not checked
-------------------

``scan_en`` is held low in the last step, so the scan path through the gates' test enable is left to the
scan shift test. Glitches on clocks and resets are not looked for, since the top has two clocks. Where
the RTL reads past the end of an array, the first two steps let the netlist hold any value.
