r09 trials: the core clock tree
===============================

These trials start from r08's placement (``build/flow`` base ``3_place.odb``)
and run only the tree stage's hooks and the tree builder, on 3 threads, with
no timing repair. Figures are STA's latest rising arrival at every core_clk
sink, SRAM clock pins included, on placement estimates at SS and FF.

Stage table
-----------

The stage table of r08's latest sink on its final layout (``make
clock-report``, SS) showed where the time went::

  mux    u_core_clock_mux.u_mux/Y            AO22x2_SL     62.8
  trunk  clkbuf_leaf_27_core_clock/Y         BUFx8_SL     178.3
  gate   u_band1_bank2.u_capture_gate/GCLK   ICGx5_SL     241.7
  leaf   clkbuf_1_0__f_...capture_clk/Y      BUFx12_SL    312.9
  leaf   clkbuf_leaf_4_...capture_clk/Y      BUFx8_SL     417.4   (59 ps of wire ahead of it)
  sink   u_band1_bank2.read_data[222]/CLK                 418.6
  stages: mux 62.8 of 40, trunk 115.5 of 150, gate 63.4 of 40, leaves 176.8 of 70

Built without the tree builder's latency balancer, the same placement showed
the cause. The four capture gates of the band buffers' bank 0 and bank 2
each clock about 265 read registers, and their flops spread over 89 um,
from the bank's own channel across the macro pair into the next one. Their
subtrees took 166 to 182 ps below the gate, against 105 to 125 ps for the
other gates of 256 flops, and the balancer then delayed every other branch
(54 delay buffers, up to five in a row) to match.

Fixes tried
-----------

``flow/channel_registers.tcl`` moves a register that is one buffer or
inverter from an SRAM pin back into the channel that faces the pins (222 of
4,175 moved). ``flow/cts_pre.tcl`` splits each clock gate of more than 80
flops into clones of about 64 flops by location, with the same enable and
test enable (81 clones). ``flow/clock_balance.tcl`` replaces the builder's
balancer: the tree is built with ``-no_insertion_delay``, and every subtree,
or group of sinks on one net, whose earliest sink is more than the window
ahead of the domain's latest sink gets a chain of BUFx4 in front of it, as
high in the tree as the latest sink below allows.

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk at SS, min-max / skew (ps)
     - at FF
   * - r08's tree (builder's balancer)
     - 348.5-422.1 / 73.6
     - 220.3-286.7 / 66.5
   * - no insertion delay
     - 238.3-457.7 / 219.4
     - 153.5-315.0 / 161.4
   * - sink clusters of 30 within 80 um
     - 350.6-435.9 / 85.3
     - 225.7-297.8 / 72.1
   * - sink clusters of 10 within 40 um
     - 347.4-425.8 / 78.4
     - 224.0-288.6 / 64.6
   * - channel registers
     - 320.5-423.0 / 102.5 (flops to 389; an SRAM rclk at 423)
     - 204.1-276.6 / 72.5
   * - channel registers, gates split
     - 323.3-438.8 / 115.5 (small gates delayed to 350 at their input)
     - 215.2-288.6 / 73.4
   * - channel registers, gates split, no insertion delay
     - 238.2-371.2 / 133.0
     - 159.1-254.6 / 95.5
   * - the same with delay chains, window 60 ps (149 buffers)
     - 304.4-385.5 / 81.1
     - 198.8-255.9 / 57.1

With the gates split, every subtree takes 60 to 75 ps below its gate. The
latest sinks are now the capture registers of bank 2 at the east end, whose
gates see the edge at 299 ps, so the trunk and the mux stage are what is
left over the 350 ps budget. The flow takes the last row with a window of
45 ps, since r08's final layout read its earliest sinks 40 ps earlier than
the estimate did (309 against 348.5 ps) and its skew 35 ps wider.

The flow of commit cddddd3 (window 45 ps) then took the same placement
through further trials of the trunk, each with the committed hooks:

.. list-table::
   :header-rows: 1

   * - trial (window 45 ps)
     - core_clk at SS, min-max / skew (ps)
     - at FF
   * - buffers 120 um apart (``-distance_between_buffers 120``)
     - 310.9-363.1 / 52.2
     - 206.1-248.1 / 42.1
   * - buffers 160 um apart
     - 332.4-388.6 / 56.2
     - 222.1-264.4 / 42.3
   * - BUFx16f in the list and a BUFx24 root
     - pass 2 at 314.8-382.8 (report not reached)
     -
   * - both
     - 317.3-381.7 / 64.5
     - 217.2-272.2 / 55.0

None reaches 350 ps. The best, 120 um between buffers, gains 22 ps over
the tree builder's own spacing on this placement and was not taken into
the flow, since r09 had started on its own placement by then. The trunk
from the north-centre port to the bank 2 gates in the south-east corner
takes about 300 ps to the gate input at SS, and no trial changed that by
more than 25 ps.

The pix_clk and dsi_clk trees came out at 102.9-176.9 ps and 141.2-198.9 ps
at SS without the builder's balancer (74.1 and 57.7 ps of skew), against
172.6-183.5 and 188.4-196.5 with it.
