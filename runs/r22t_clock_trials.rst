r22t: clock trials on r21's databases
=====================================

Release 1.3 (run r21) ended with the core clock's latest sink at 351.0 ps
at SS against the 350 ps budget. Two trials on copies of r21's build folder
looked for the cause and tried a fix. Neither is a release build.

Derates in the sizing step
--------------------------

The first idea was that the ECO's clock sizing measured without the
sign-off constraints' late derates. Commit 8897e2e made the step apply
them, and ``make eco FLOW_CORES=8`` ran in a clone of that commit on a copy
of r21's folder (only the ECO was redone). The sizing step printed the
same figures as in r21::

  [INFO FLW-0890] Clock sizing: 2 buffers resized; core_clk sinks 269.8-339.8 ps at SS before (2755 ps over 330 ps in all), 266.5-330.0 ps after (0 ps), with the late derates cell 1.05 net 1.05

The flow constraints source ``constraints/brg_func.sdc``, derates
included, so the change did nothing. The run was stopped there and the
change reverted (5f04bd7).

The cause
---------

Timing ``u_formatter.word_q[4]`` on r21's databases with the flow
constraints gave 354.5 ps on the ECO's input and 351.0 ps on its output.
The routed base's SPEF names 297 nets that share their names with
instances (the ``clock_delay_*`` outputs, the clock entry buffers and
``scan_mode_entry``), and OpenSTA drops their nodes as instance pins
(STA-1652), so the ECO's first session reads ``clock_entry_core`` without
its wire and every core_clk sink 13.7 ps early. The delay-chain trim's
removal of ``clock_delay_80`` gained 29.5 ps on the unextracted merged net
and 18.5 ps once routed. r21's fix round measured the true figures but
sized no clock buffer, because only electrical violations start a round.

The fix round
-------------

Commits 87f78b1, 53022c1 and 9f02968 let the ECO repeat its fix rounds
while the latest core_clk sink at SS on the final extraction is over
``BRG_ECO_CLOCK_LIMIT`` (340 ps), measured by ``scripts/eco_clock_check.sh``
on the final clock report, and such a round sizes clock buffers again
(``BRG_ECO_SIZE=1``, no trim). The loop was tried with stub tools, and
the check with ``tests/negative/eco_clock_check.sh``.

One such round ran on a copy of r21's final database with the loop's own
commands (6 threads, clone at 87f78b1 for the func session and 1f87a91,
comments only, for the rest):

============================= ====================== ======================
figure                        r21                    r22t
============================= ====================== ======================
core_clk at SS (skew)         290.3-351.0 ps (60.7)  281.1-333.5 ps (52.4)
core_clk at TT                226.6-277.4 ps         219.9-262.2 ps
core_clk at FF                191.4-238.9 ps         185.9-226.4 ps
setup WNS, SS / FF            +147.3 / +335.7 ps     +138.2 / +333.9 ps
hold WNS, SS / FF             +31.6 / +10.0 ps       +31.6 / +10.0 ps
hold cells (share of area)    5.62%                  5.97%
electrical check              pass                   pass
============================= ====================== ======================

The sizing swapped 10 buffers in 28 minutes (351.0 to 330.1 ps predicted,
333.5 ps after the route). The faster branches left 242 scan-mode hold
endpoints (worst -19.4 ps), which the scan session mended with 248 hold
buffers. The route took one pass over 956 nets with no violation. The
setup and hold figures come from an OpenSTA session with
``constraints/brg_func.sdc`` on the final SPEF, which gives r21's sign-off
figures exactly on r21's database.

What was not checked
--------------------

- No whole ECO and no ``make signoff`` ran with the new loop, and the trial
  database had no sign-off run, scan-mode timing or other own check.
- The first session still reads the clashing SPEF names, so its trim and
  sizing stay about 14 ps optimistic; renaming the nets and extracting again
  before that session is not yet written.
