sangay-rdoq floorplan
=====================

The image is placed with a floorplan that nextpnr runs before placement (``flow/floorplan.py``, option ``--pre-place``). It finds each unit's cells by their hierarchical names, keeps the cells that nextpnr places together (carry chains, LUT and flip-flop pairs, LUT RAM with its write port) in one unit, and constrains each unit to a rectangle of the 127 x 96 tile grid. Logic occupies x 2 to 124 and y 2 to 93. Block RAM lies in rows at y 22, 46, 70 and 82 and multipliers in rows at y 10, 34 and 58, so each unit gets a second, wider rectangle for those cells. The script checks the fill of every rectangle and of every pair of overlapping ones, and assigns block RAM and multipliers to sites by a matching, before it constrains anything; a unit that does not fit stops the run with its name.

Regions
-------

The lanes sit in two rows of three above and below a middle strip that holds the link units, the core and the control unit. The receive pins are on the left side of the package and the transmit pins on the right (pin and bank plan), so the strip runs from the receiver at the left edge to the transmitter at the right. The fill figures are from the netlist of run 13 (``runs/full_device.md``) and count logic sites, with a LUT RAM write port as two LUTs.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - LUT fill
     - Block RAM / multipliers
     - Why it sits there
   * - lane0, lane1, lane2
     - 2-42, 43-83, 84-124; y 2-40
     - 84.6 to 88.5%
     - 24 and 10 each, rows at y 22 and 46
     - A lane talks only to the core, through registered ports, so it can be a compact block of its own. The rectangle is as square as the width allows, to keep the decision loop short.
   * - lane3, lane4, lane5
     - 2-44, 45-84, 85-124; y 54-93
     - 82.4 to 88.4%
     - 24 and 10 each, rows at y 70 and 82
     - As above. The lower rows hold more block RAM per lane than the top row, so these lanes need no share of the middle row.
   * - receiver
     - 2-29; y 41-53
     - 69.8%
     - none
     - Next to the bank 6 receive pairs and their edge clock.
   * - store
     - 2-21; y 62-93
     - 11.4%
     - 17, rows at y 70 and 82
     - Its 17 block RAMs do not fit in the receiver's part of the middle row, and the logic is small, so it shares the left edge with lane3. Lane3 reaches eight columns further right for its own block RAM, because the store takes 17 of the 20 sites below its rectangle.
   * - core
     - 30-80; y 41-53
     - 58.4%
     - 29, rows at y 46 and 70
     - Between the two rows of lanes, so that every lane reaches it in about the same distance. Its block RAM spills into the row at y 70 because the three top lanes take 20 sites of the row at y 46.
   * - packer
     - 81-109; y 41-53
     - 79.5%
     - 2
     - On tx_clk, between the record memories in the core region and the transmitter, so no 150 MHz path crosses the device.
   * - control
     - 110-117; y 41-53
     - 58.1%
     - 3, rows at y 46 and 70
     - Small and on 50 MHz. Its pins are on the top edge; it sits near the transmitter because its crossings are with every domain.
   * - transmitter
     - 118-124; y 41-53
     - 38.5%
     - none
     - Next to the bank 2 and 3 transmit pairs.

Neighbouring rectangles overlap by six tiles, to give the legaliser room at the seams. Each region's own cells may fill at most 97% of its sites; the lanes are the fullest at 82 to 89%.

Free cells
----------

Some cells are left unconstrained on purpose:

- the register stages between the core and each lane (``g_lane[n].u_to_lane_*``, ``u_from_lane_*``), so that the placer can put them along the route;
- the small crossing, reset and event blocks of the top level, except the receive reset synchronizer, which would otherwise be drawn to the control unit by its asynchronous inputs;
- logic that synthesis merged across lanes and the packer's constant drivers.

Congestion
----------

The middle strip carries the lane interfaces: per lane 128 coefficient bits, the job descriptor and the table bus toward the lane, and 128 result bits and a few control bits back. The result bits of the six lanes meet in the reorder's OR tree, about 870 nets, against about 1,400 in the first routed image, where 165 result bits and 64 level bits of each lane met in one selection.

Checks
------

The script prints its table at the start of every full-device run (``seedN.out`` in the run folder). What it does not check: the routed congestion, which only the router reports, and the distance from a block RAM in the row at y 70 to the core logic that reads it.
