Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs (``+test=align``), own tests by their make target, and layout
runs by their record in runs/.

First review
------------

===== ============================================================ ========== ======================================================= ==============================
ID    Failing case                                                 Severity   Fix                                                     Covered by
===== ============================================================ ========== ======================================================= ==============================
R1    Two links whose markers became readable at phases 7 and 1    serious    Phase 0 is taken from the links, and a link is aligned  ``+test=align`` (one link one
      paired crossing C+1 of one with C of the other, with a                  only while its head record carries the voter's           cycle late at start-up, one
      unanimous vote                                                          crossing tag                                             drifting across a phase)
R2    A free-running phase used up to 3.5 words of storage, so a  serious    Phase 0 starts one word after the latest link's marker  ``+test=align`` (skew 6 at
      6-word skew overwrote the earliest link's marker at depth 8             is its head word, and a head queue of two words frees   depth 8), ``make link-test``
                                                                              storage early (derived in the specification)            (depths 6 and 12)
R3    A link 3 words late looked like one 1 word early, and a      serious    Words 1 to 3 carry the crossing tag, checked at phase 7  ``+test=align`` (skews 3, 5
      5-word lag joined crossing N with N+1                                   and predicted for the next marker                       and 6 words)
R4    A readout reset read a stale or mixed write pointer and      serious    Pointers sampled by another domain hold through a       ``+test=reset_link``,
      streamed stale words                                                    reset, and a flush handshake clears them                 ``+test=reset_readout``,
                                                                                                                                       ``+test=reset_core``,
                                                                                                                                       ``make model``
R5    Reset synchronizers in the chains reset their domain in     serious    In test_mode the reset wrapper passes its pin through    ``make scan-shift``
      mid-shift
R6    An accept just after a core reset copied a crossing never   serious    Count of crossings written since the voter's start;     ``+test=reset_core``
      written                                                                 older targets are dropped and counted
R7    A copy path from a north history macro through a 5:1 select serious    Every read port registered at the macro; ro_data from a  placed timing record in runs/
      had about 3.8 ns for 2.7 to 5.2 ns of work                              register with a skid buffer                              (worst macro-launched paths)
R8    cells = 70000 passes a netlist of 105,000 cells              serious as not adopted: the limit is a ceiling at twice the        placed cell count in runs/
                                                                   reported   estimate, and the placed count is reported against 35,000
R9    The L1 latency bound applied to the workload run only        minor      Every run prints its longest L1 latency                 every bench run
R10   Skew, insertion, utilization and aspect not in the limits    minor      Aspect adopted as a goal; the rest measured per tree    ``scripts/clock_trees.tcl``,
                                                                              by the project's scripts                                 ``scripts/check_floorplan.py``
R11   The outline arithmetic left out the keep-out                 minor      Core derived over the area outside the keep-out         ``scripts/check_floorplan.py``
R12   Read-port pins also lie on the south edge                    minor      Orientation from the LEF pin map, 60 um channels         floorplan record in runs/
===== ============================================================ ========== ======================================================= ==============================

Second review
-------------

A second reading of the plan raised six cases. Each held for the plan as it stood and is handled in the
specification.

===== ============================================================ ========== ======================================================= ==============================
ID    Failing case                                                 Severity   Fix                                                     Covered by
===== ============================================================ ========== ======================================================= ==============================
S1    At depth 8 and a 6-word skew, the synchronizer delay let the serious    Head queue of two words; the margin sum includes the    ``+test=align``,
      earliest link's word 0 be overwritten before phase 0                    synchronizer delay                                      ``make link-test``
S2    Link 9, two words behind, held marker n while the others    serious    The start chooses the newest held tag and the older      ``+test=align``,
      held n+1, and stayed late and excluded for ever                         links discard up to it; a link late for four crossings  ``make model``
                                                                              requests a restart
S3    The tag was not complete at phase 0, so a link one record   serious    Tag predicted from the previous record at phase 0 and   ``+test=align``,
      early mixed two crossings in the sums                                   checked at phase 7 before any sum or vote               ``make model``
S4    After a voter restart, the saturated written count let an   serious    The count is cleared at every start of the voter, and   ``+test=commands``
      accept copy an old crossing as valid                                    queued accepts are dropped and counted
S5    One dead link stopped framing at every start                 serious    Links in reset or with an expired header timeout do     ``+test=link_errors``
                                                                              not take part; a link left out after 32 cycles
S6    A core reset in mid-record truncated the readout record and  serious    Records are published whole, so the readout side        ``+test=reset_core``,
      misframed the receiver                                                  finishes the started one from the buffer                ``make model``
===== ============================================================ ========== ======================================================= ==============================

Not reached by either review: channel capacity between the macros, scan_clk arrival across the twelve trees
against the shift-mode port windows, and mask or depth changes in the middle of a crossing. The last is settled in
the interface chapter (registers sampled at phase 7) and exercised by ``+test=commands``.
