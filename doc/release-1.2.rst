Release 1.2
===========

Release 1.2 of Daydream-BRG adds a tearing-effect polarity setting, for
micro-OLED panels that drive their TE output active low. It is a functional
ECO on release 1.1's signed-off layout: the release's RTL, bench and flow
scripts stay as they are, so ``make eco`` still rebuilds release 1.1, and
the change is a set of patches in ``eco/eco1/`` and a script on release
1.1's final database.

The change
----------

Bits 34 and 35 of the configuration word, reserved in release 1.1, become
``te_polarity`` and ``te_write``. Bits 95:36 stay reserved and still reject
the word. An accepted word with ``te_write`` set loads ``te_polarity`` into
the new register ``u_status.te_polarity_q``. With it at 1, ``irq_cause[0]``
rises on a falling edge of the synchronised ``te_in``. The core reset
clears it to 0, which is release 1.1's behaviour. The interface
specification gives the field, the register and the outcomes where a
polarity write meets a TE edge or a core reset (Configuration word,
Interrupts, Where requests meet), and review row R12 covers them.

The decode in ``brg_ingress`` passes ``cfg_te_write`` and
``cfg_te_polarity`` to the status unit unregistered, so the polarity
register is the one new register. Its load shares the edge that loads
``cfg_reject`` and ``cfg_enable_write``.

=============================== ================================================
patch                           what it changes in the copy under build/eco1/src
=============================== ================================================
``eco/eco1/rtl.patch``          ``brg_ingress.v``, ``brg_status.v``, ``brg.v``
``eco/eco1/model.patch``        the reference model's decode and TE detector
``eco/eco1/bench.patch``        the config run's reserved-bit words (bits 36
                                and 37) and 34 TE polarity steps in the irq run
``eco/eco1/design.patch``       the copy's file list and case folder
=============================== ================================================

``make eco1-src`` applies them and writes the copy's bench cases with its
own model. ``make eco1-synth`` synthesises the copy with the release's
synthesis script and settings, in a flow folder of its own.

The ECO
-------

``make eco1`` runs on release 1.1's final database, as flow variant eco1.

1. ``eco/eco1/cones.py`` compares the two synthesised netlists endpoint by
   endpoint. ABC maps the whole netlist at once, so 4,489 endpoints that the
   patch leaves alone come out with other gates. An endpoint counts as
   changed only where it lies in the fan-out of the registers that every
   changed expression reads (``capture_q[34]``, ``capture_q[35]`` and the
   polarity register, listed in ``eco/eco1/sources.txt``). That gives ten
   changed endpoints: the D pins of ``cfg_reject``, ``cfg_enable_write``,
   ``cfg_clear[3:0]``, ``size_pending_q``, ``irq_cause[0]`` and the polarity
   register, and the enable of ``u_pending_gate``. Their cones are copied
   from the patched netlist down to the nets whose cone the release's final
   database still holds, in the same function.
2. ``eco/eco1/eco1.tcl`` (edit) adds the copied cells under the prefix
   ``eco1_``, moves the endpoints onto them and removes the gates of the old
   cones that nothing else reads. The polarity register is clocked from
   the leaf of the core tree that clocks ``u_status.irq_cause[0]``, and
   ``eco/eco1/scan_insert.tcl`` puts it into the nearest link between two
   core-domain flops of one of the shortest chains. The new cells start at
   the mean of their neighbours' pins and are legalised with every other
   cell locked. The nets whose pins changed, the nets of new cells and the
   kept nets whose wires cross a new cell on M1 to M3 lose their wires.
3. The release's own route stage (``flow/eco_route.tcl``) routes those nets
   with every other wire kept, and the release's final report writes the
   GDS and the extraction.
4. ``eco/eco1/eco1.tcl`` (repair), in func and then in scan mode with
   ``scan_en`` free, repairs setup, hold (10 ps margin, the HB delay cells
   freed) and slew (290 ps target) on that extraction, as the release's ECO
   does, without its ``repair_design`` pass, whose margins would resize
   drivers far from the patch that meet their limits. New cells are named
   ``eco1_func_*`` and ``eco1_scan_*``. While a round changes a net, the
   changed nets are routed and the final report is written again. The stage
   fails on a router violation left by the last pass, or on slew,
   capacitance or fanout over its limit at any corner.

``signoff/brg_eco1.toml`` includes the same locked limits, points
``design`` at the copy and ``files.synth`` at its synthesis, and has a
``[frozen]`` table whose start is release 1.1's final database, keeping
pins, pin order, outline, placement and the clock tree. Its goals were set
from the patch before the ECO ran: at most 80 cells added, none moved, and
at most 520 nets routed again.

Runs
----

Release 1.2 is run r16 (``runs/r16_release12.rst``). A fresh clone whose
``build/`` was an empty folder rebuilt release 1.1 with ``make eco
FLOW_CORES=8`` at commit 7fb4f66, byte for byte r15's layout, and then,
advanced to commit ab2ad03, ran ``make signoff FLOW_CORES=8``, which redid
no stage of release 1.1. It ran the ECO, the sign-off command and every
own check, and gave::

  SIGNOFF OPEN brg_eco1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed, ``make equiv-collapse`` among them. The ECO's
layout is the same, byte for byte, as that of its trial r16t
(``runs/r16t_eco1_trial.rst``), which ran the same scripts on r15's
folder.

================================ ============ ===================
figure                           release 1.1  release 1.2
                                 (r15)        (r16)
================================ ============ ===================
cells added, removed, moved      \-           64, 40, 0 (goals 80,
                                              any, 0)
nets routed again                \-           476 (goal 520)
setup WNS, func SS               +86.3 ps     +59.8 ps
hold WNS, func and shift FF      +10.0 ps     +10.0 ps
core clock insertion at SS       281.9-345.4  281.9-345.4 ps
                                 ps
hold cells                       5.42%        5.41%
router violations                0            0
bench, all runs                  33.4 s       32.5 s
sign-off                         PASS (27)    OPEN: 27 pass,
                                              equiv open
================================ ============ ===================

The sign-off command's release run on r16's database, in the working
checkout at commit ab2ad03, ended with::

  SIGNOFF FAIL brg_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Lock, bench (30.7 s in all), coverage (99.2% of lines, 98.0% of
branches) and mutants (28 of 30, 19 of 20) passed there. A release run
allows no open item, so the ``tool:`` row fails it.

The ``[frozen]`` check passed on r16: pins, pin order, outline and clock
tree unchanged but for the one new sink, and no release cell moved; the
40 removed cells are listed under ``except``. The check refuses an
``except`` name that matches no change, and added cells change none of the
kept figures, so the added cells are not named there. The repair round found
nothing to change, so the ECO routed once, in 48 minutes in all.

The router checker's markers
----------------------------

A bare ``drt::check_drc`` on release 1.1's final database reports 194
markers. Every box lies on the margin of the checker's own tiles, moving
the tiles moves every marker, and KLayout finds no width or spacing fault
at any of them in the GDS (``runs/r16_router_markers.rst``). They are
artefacts of the bare check, so the ECO routes no net again for them. On
the ECO's database the same check gives 193 markers, every one on a tile
margin.

Hand-off
--------

``make handoff`` on r16's final database, with r16's sign-off report,
passed every read-back: LEF and GDS, the layout netlist (161,754
instances and 44,009 nets, equal to the database's), func and shift
timing equal to the report's within 0.01 ps (func SS setup +59.82 ps, hold
+33.11 ps), capture mode, the Liberty views of all 198 ports, and the pin
order, 102 west, 72 east and 27 north pins as in release 1.1. ``make
pins-table`` wrote ``doc/pins_table.rst`` again with no change but its
header. The views are those of release 1.1 in form (release 1.1 note,
Contents).

Open
----

- Release 1.2 is not signed off. The equiv check leaves 33 register next
  states undecided (``u_crc.data_term_q[31:0]``,
  ``u_formatter.check_term_q[9]``): their cones are untouched by the
  patch, but the patched synthesis maps the CRC's XOR trees otherwise than
  release 1.1's, and the check's SAT engine stops at its conflict limit on
  such parity cones. The item stands in ``signoff/pending`` as a ``tool:``
  row. The check's own remaining miter, collapsed into BDDs by ``make
  equiv-collapse``, gives every output constant zero, and the rtl check
  passes. The equiv check was run again with signoff 1.6d on r16's
  database (``signoff run signoff/brg_eco1.toml --only equiv`` at commit
  ab2ad03) and left the same 33 registers undecided. The pending row and
  ``make equiv-collapse`` live at commit ab2ad03. The head carries the TE
  polarity in its RTL (release 1.3), so no ECO is compared there.
- r16 is two commands in one folder, ``make eco`` at commit 7fb4f66 and
  then ``make signoff`` at commit ab2ad03, and not one ``make signoff``
  from an empty folder, because the ECO was written while release 1.1
  rebuilt. Nothing was run by hand in between.
- The setup slack at SS falls from +86.3 to +59.8 ps: the copied size and
  reserved-bit decode into ``cfg_enable_write`` is now the worst path.
- What release 1.1 leaves open stays open (``doc/release-1.1.rst``).
