Integration notes
=================

Daydream-BRG is delivered as a flat hard block, ``brg``, for ASAP7. The SoC
places two copies, one per eye. This note lists what the integrator needs
beyond the port specification in the interface document.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/``, built from the
routed database of the same checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``brg.gds``
   * - abstract
     - ``brg.lef``
   * - timing, one file per corner
     - ``brg_SS.lib``, ``brg_TT.lib``, ``brg_FF.lib``
   * - netlist
     - ``brg.v``
   * - parasitics
     - ``brg.spef``
   * - constraints
     - ``constraints/brg_func.sdc`` and ``constraints/brg_shift.sdc``

Each Liberty view is written in an OpenROAD session with one corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the level above.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other and must run
while their resets are asserted. Each reset must be held low for at least
216 ns (16 pix_clk cycles). Every crossing inside the block is synchronised,
so the SoC needs no relation between the clocks. In scan shift, scan_mode
and scan_en are high and scan_clk clocks every register of the block.

Each clock pin and scan_mode drive one BUFx12 placed beside the pin, so the
SoC sees a single small input load on each. The clock muxes sit at the
roots of their trees, in the middle of their domains.

Pins
----

Pins are placed in the order of ``flow/pins/west.txt``, ``flow/pins/east.txt``
and ``flow/pins/north.txt``: the pixel port on the west edge, the DSI word
port on the east edge, and the interrupt, panel, clock, reset and scan pins
on the north edge. Supply pins are on M9.

Power
-----

The block takes one supply (VDD) and ground (VSS), fed over its M9 straps.
Signals use M1 to M7 only, so M8 and M9 above the block are free for the
SoC's grid apart from the block's own straps. Fed over those straps, the
block's static drop in run r08 was 2.21% (15.5 mV) against the 3% budget,
with the macro powers estimated at 4 mW for each 256x256 and 1 mW for each
64x64 macro; the SoC grid's own drop adds to it.

Scan
----

There are eight chains, scan_in[i] to scan_out[i], balanced to within one
flop. Chains that pass between clock domains go through a lockup latch.
The chain outputs come from SDFHx1 QN pins, so each chain inverts the data
an odd or even number of times according to its length; the scan shift
simulation gives the expected pattern of each chain.
