r16: the router checker's markers on release 1.1
=================================================

Release 1.1 of the bridge is r15's final database
(``results/asap7/brg/eco/6_final.odb`` in r15's build folder), with 42,710
cells and the ten SRAM macros. Its last ECO route pass ended with 0
violations (``[INFO DRT-0199] Number of violations = 0`` in the log of
round 2's route), and sign-off counts none. Yet ``drt::check_drc`` on r14's
final database, loaded in a fresh session, reported 165 markers beside the
macros (r15 record, section "A check that did not agree"). We ran the same
check on r15's database and read every marker against the layout.

The checks
----------

Every check is ``openroad -exit -no_init -threads 4`` on r15's final
database, loaded with ``read_db`` alone, then ``drt::check_drc`` over the
whole die. A whole-die check takes about 4 minutes.

================================== ======= ==============================
set-up before the check            markers compared with the bare check
================================== ======= ==============================
none (bare check)                  194
flow's routing layers              194     the same report, byte for byte
flow's routing layers, pin access  194     the same report, byte for byte
gcell step 600 DBU in place of 570 166     no box in common
================================== ======= ==============================

The flow's routing layers are ``set_routing_layers -signal M2-M7 -clock
M5-M7``, as the platform's global route script and our configuration set
them, and pin access is a plain ``pin_access`` after them.

The database already stores M2 and M7 as its routing layer range, because
global route set them, so the layer set-up changes nothing. The platform
sets no via-in-pin layers and no other router parameter, and ORFS's
detailed route script adds only report options. The flow's detailed route
therefore uses no checker setting that the bare check lacks. Pin access
(15 min at 4 threads) found access for every standard-cell and macro pin,
and the check after it gave the bare report again.

Markers of the bare check on r15:

========================= ===== ===== ===== ===== ===== =====
class                      M1    M2    M3    M4    M5    all
========================= ===== ===== ===== ===== ===== =====
Lef58EolKeepOut            0     19    65    15    9     108
Corner Spacing             0     5     20    6     0     31
Lef58SpacingEndOfLine      0     1     13    6     3     23
Metal Spacing              1     5     16    2     3     27
Min Width                  0     1     4     0     0     5
all                        1     31    118   29    15    194
========================= ===== ===== ===== ===== ===== =====

They sit at 68 places and name 99 signal nets, VSS and one macro. r14 had
165, most of them in the same columns.

Where the markers are
---------------------

Every one of the 194 boxes lies within 34 nm of a line x or y =
3.99 k ± 2.0 um (k an integer), and 158 of them within 4 nm. 3.99 um is
seven gcells of 0.57 um. This fits a checker that works in tiles of seven
gcells and reads the shapes up to 2 um around each tile, with the markers
on the outer edges of those margins. The columns at x = 41.89/41.90,
65.83/65.84, 113.71/113.72, 137.65/137.66 and 209.47/209.48 um and the rows
at y = 101.74, 105.74 and 125.69 um are such edges. Each pair of lines 10
nm apart marks the margins of two neighbouring tiles. In those columns the
pair falls in the 18 nm space between two M3 tracks, 4 nm from each. That
repeats every six tiles (23.94 um), because a tile is 3,990 DBU, 6 DBU
short of 111 M3 pitches. The columns look tied to the macros because the
channels and the logic just above the macro row carry dense M3.

Moving the tiles confirms this. With a gcell step of 600 DBU (tiles of
4.2 um) the same database gave 166 markers, none of them at a box of the
bare check, and all 166 within 22 nm of a line 4.2 k ± 2.0 um.

The layout at each box
----------------------

We read the shapes in the GDS of the release (``6_final.gds``) with KLayout
in a window 0.3 um around every box and ran a width and a space check at
the layer's minimum (18 nm on M1 to M3, 24 nm on M4 and M5), and a
corner-to-corner check at the corner rule (20 nm on M2 and M3, 40 nm on
M4). None of the 194 boxes touches a width, space or corner fault. The
nearest gap at every corner box is a side-by-side gap of exactly the
minimum space. The 166 boxes of the moved-tile check, M6 included (32 nm
width and space, 40 nm corner), gave the same result. The routes were read
from the DEF written with the same database.

The shapes behind the boxes fit a checker that reads a wire, via or patch
whole when any part of it reaches into the margin, and leaves it out
otherwise. Next to a margin edge it then sees a via without the wire that
joins it, or a patch without its via, and those fragments have line ends,
gaps and widths that the layout does not have.

**Metal Spacing, Lef58SpacingEndOfLine, Lef58EolKeepOut (one net).** For
example::

  violation type: Metal Spacing
    srcs: net:_15990_
    bbox = (41.9040, 13.2270) - (41.9280, 13.2370) on Layer M5

_15990_ has an M5 wire at x = 41.904 to 41.928 um from y = 13.200 to 13.260
um, between a VIA56 and a VIA45. The VIA45's M4 pad and the VIA56's M6 pad
are 46 nm wide and reach past the margin edge at x = 41.900 um, and the M5
wire does not. The checker saw the two M5 via pads (y up to 13.227 and from
13.237 um) with a 10 nm gap between them, which is the box. The GDS holds
one M5 shape from 13.188 to 13.272 um over it. In 84 of these markers the
box lies inside metal in the GDS, and the other 64 are the zero-width edges
of the same boxes.

**Min Width.**

::

  violation type: Min Width
    srcs: net:_07158_
    bbox = (45.2520, 33.9160) - (45.2700, 33.9310) on Layer M3

The box is a patch of _07158_ (``RECT ( -9 -32 9 -17 )`` at its VIA34 at
y = 33.948 um), the only one of three joined shapes that reaches the margin
edge at y = 33.920 um. Seen alone it is 15 nm long. In the GDS the patch,
the via pad and the wire make one 18 nm wide shape from 33.916 to 34.956
um. The other four are the same case.

**Corner Spacing.**

::

  violation type: Corner Spacing
    srcs: net:_16107_ net:net8846
    bbox = (41.8860, 19.0310) - (41.9040, 19.0390) on Layer M3

In the GDS, _16107_ ends at y = 19.031 um on the track at x = 41.868 um,
and net8846 runs from 18.666 to 19.067 um on the next track, so the two run
side by side at the 18 nm minimum and have no corners facing each other.
The box implies that the checker saw net8846 only from 19.039 um up. All 31
corner boxes span a margin edge, and at every one the GDS shows the two
wires side by side at the minimum space.

**Lef58EolKeepOut between two nets.** The seven zero-width boxes lie
between wires on neighbouring tracks 18 nm apart, where one of the two was
cut short at a margin edge. At x = 213.466 um on M2, for example, net5542
has a patch from 213.466 to 213.475 um beside its VIA12, and only the patch
reaches the margin edge at 213.470 um. The checker saw that 9 nm piece
alone, reported it as Min Width too, and took its ends as line ends facing
_07951_ and _17827_ on the tracks below and above. In the GDS the patch,
via pad and wire form one shape from 213.466 to 213.539 um.

**The macro.** Three markers at one place name
``u_band_buffer.u_band1_bank2.u_ram``:

::

  violation type: Metal Spacing
    srcs: net:VSS net:u_band_buffer.u_band1_bank2.macro_data\[26\]
    bbox = (305.8430, 5.9760) - (305.9040, 6.0000) on Layer M4
  violation type: Lef58SpacingEndOfLine
    srcs: inst:u_band_buffer.u_band1_bank2.u_ram net:u_band_buffer.u_band1_bank2.macro_data\[26\]
    bbox = (305.8430, 5.9520) - (305.8560, 5.9760) on Layer M4

macro_data[26] reaches rd_out[26] on the macro's west edge (x = 305.856 um)
along M4 at y = 5.952 to 5.976 um and ends over the pin at 305.868 um. Its
VIA45 (M4 pad to x = 305.843 um) reaches the margin edge at y = 5.980 um
through its M5 pad, and the M4 wire does not. So the checker saw the wire
end at 305.843 um, 13 nm from the macro's M4 obstruction and 66 nm
diagonally from the macro's 96 nm wide VSS pin (the M4 spacing table asks
72 nm next to metal wider than 25 nm). In the layout the wire runs on into
the pin. No marker of the moved-tile check names a macro or a supply
net.

Verdict
-------

================================ ======== ===============================================
class                             markers  verdict
================================ ======== ===============================================
Lef58EolKeepOut                   108      artefact of the checker's tile margins
Corner Spacing                    31       artefact, side-by-side wires at minimum space
Lef58SpacingEndOfLine             23       artefact, line ends that the layout lacks
Metal Spacing                     27       artefact, gaps that are metal in the layout
Min Width                         5        artefact, patches read without their wire
================================ ======== ===============================================

None of the 194 markers is a spacing fault in the layout, and none comes
from the flow's macro halo, blockages or pin access. No net needs routing
again, so there is no net list for an ECO. A standalone ``drt::check_drc``
count is not a figure of merit for this design, because it follows the
checker's tiles. The router's own report of its last pass stays the
figure that the flow and sign-off judge.

Script
------

``scripts/router_markers.tcl`` runs the check on ``BRG_ODB``, writes the
checker's report to ``BRG_MARKERS_OUT`` and one line a marker, with its
distance to the nearest tile margin edge, to ``BRG_MARKERS_OUT.csv``.
``BRG_MARKERS_LAYERS`` and ``BRG_MARKERS_CLOCK_LAYERS`` set the routing
layers, ``BRG_MARKERS_GCELL`` moves the tiles, and ``BRG_MARKERS_BOX``
limits the check to a box in DBU. On r15's database it wrote the bare
report again, byte for byte, and ended with::

  MARKERS: 194 in all, 194 within 0.05 um of a tile margin edge (tile 3.99 um, margin 2 um)

With ``BRG_MARKERS_GCELL=600`` it wrote the moved-tile report again, 166
markers, all of them within 0.05 um of a margin edge of the 4.2 um tiles.

It exits with status 1 when a setting or the database is missing, when the
checker writes no report, or when a report line does not parse. We ran it
on a missing database, and with a stand-in for ``drt::check_drc`` that
wrote no report and one that wrote the bare report with a damaged line.
All three failed::

  MARKERS FAIL: no database /var/cache/markers/missing.odb
  MARKERS FAIL: the checker wrote no report /var/cache/markers/noreport_out.rpt
  MARKERS FAIL: /var/cache/markers/damaged_out.rpt line 6, expected a box and layer: bbox = garbled

The release 1.2 ECO's database
------------------------------

The same script on r16t's final database (release 1.2's ECO on this
layout, ``runs/r16t_eco1_trial.rst``) ended with::

  MARKERS: 193 in all, 193 within 0.05 um of a tile margin edge (tile 3.99 um, margin 2 um)

The ECO's wires add no marker away from a tile margin. Those boxes were
not measured in the GDS.

Not checked
-----------

The tile size and margin were read from the marker positions, since the
router's documentation does not give them. The KLayout check measured
width, space and corner distance at the minimum rules only, not the
end-of-line and keep-out rules themselves. The fakeram GDS views are
empty, so the macro's pins and obstruction were read from its LEF. Shapes
away from the 194 boxes were not checked here, and the sign-off deck still
covers 126 of the die's 630 windows. r14's database was not checked again,
and its figures above are those of the r15 record.
