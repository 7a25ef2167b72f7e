r01: WINDOW_SLOTS against cell count
=====================================

The statement of work sizes the design at about 50,000 cells and lets the
number of window slots per band (2 to 8, 4 planned) set it. We synthesised
the full RTL at commit 30a6eff with the flow's own synthesis step (ORFS
yosys, the WC libraries, LVT RVT SLVT, DFFHQx4 barred) for each value, with
``VERILOG_TOP_PARAMS="WINDOW_SLOTS N"`` and a work folder per value.

.. list-table::
   :header-rows: 1

   * - WINDOW_SLOTS
     - cells after synthesis
     - of which flops
     - area (um2, macros included)
   * - 2
     - 32,816
     - 10,051
     - 27,600
   * - 4
     - 33,588
     - 10,051
     - 27,712
   * - 6
     - 33,379
     - 10,051
     - 27,694
   * - 7
     - 33,402
     - 10,051
     - 27,700
   * - 8
     - 33,429
     - 10,051
     - 27,700

The window builder is a small part of the design, so the slot count moves
the total by about 2%, and abc's mapping varies by about as much from one
value to the next. No value reaches 50,000 cells: the function as specified
synthesises to about 33,600 cells, a third of them flops. We keep the
planned value of 4, which gave the largest count. Nothing was added to reach
the size. With 15 tile columns a band has at most 8 runs, so 8 slots would
never merge and would leave the merge logic without a function.

Clock-tree buffers, hold cells and repair buffers come on top after
placement; the run table gives the counts at each stage.
