===========
First route
===========

The clock-tree, routing and finishing stages were first run end to end on a
placed database of the RTL before the timing fixes of the trial placement
(WNS −83 ps at placement). The run proved the scripts, not timing.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after detailed routing, extracted
   * - WNS, TNS at SS
     - −125 ps, −42.2 ns
     - −98 ps, −3.5 ns
   * - worst hold at FF
     - +1.3 ps
     - +6.2 ps
   * - ``clk`` insertion, SS and FF
     - 260, 159 ps
     - 253, 155 ps
   * - ``clk`` skew over the flops, SS and FF
     - 39, 26 ps
     - 42, 26 ps
   * - ``axi_clk`` insertion, SS and FF
     - 272, 160 ps
     - 267, 157 ps
   * - overflow, router violations
     -
     - 0, 1,529

Hanging the macros' clock pins on the register tree, each on the tree net that
brings it nearest the flops' mean arrival, cut the hold buffers from 13,400 to
about 5,000. The macro clock pins ended between −21 and +12 ps from the flops'
mean. Every one of the 1,116 reserved M7 tracks stayed free of signal wire.

Sign-off's layout checks on this route (placement, macros, grid, routing):
placement, macros and grid passed; routing failed with 1,626 router
violations and 407 shorts, no opens.

Causes found. An earlier run had about 59,000 violations on fixed wires: each
M6 to M8 via stack had three separate M7 pads 24 nm apart, under the M7
spacing and area rules. The grid script now joins them with one M7 bar. Nearly
all the remaining violations lie over the middle macro columns (banks 3 and
4): horizontal wires that cross the macro band have only M6, which also
carries the power straps, and M4 wires run close to the macros' supply pins at
their edges. The fix belongs to the grid and floorplan, and is the subject of
the routing-closure run.
