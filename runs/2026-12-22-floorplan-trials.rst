Floorplan trials at the neighbouring lane counts
================================================

Design review R4 asks for a trial floorplan at the chosen lane count and its
neighbours, because the outline that 62% utilization and the 3:1 ratio give
fits the macro arrangement only near some counts. The floorplan stage of the
upright arrangement was run by hand on the trial netlists of the lane count
record (``flow/floorplan.tcl``, two threads):

::

  floorplan: cells 18303 um2, taps 261 um2, macros 27036 um2, core 155.14 x 474.12 um
  floorplan: 7 lanes, lane rows 42.00 um deep and 25.73 um apart, channels 12.00 um, west strip 25.79 um

  floorplan: cells 13260 um2, taps 201 um2, macros 19312 um2, core 131.33 x 402.57 um
  floorplan: 5 lanes, lane rows 42.00 um deep and 38.51 um apart, channels 12.00 um, west strip 1.98 um
  Error: floorplan.tcl, 259 floorplan: the west strip is 1.98 um, under 12.00 um: six macro
  columns of 91.96 um and three channels of 12.00 um do not fit a core 131.33 um wide

.. list-table::
   :header-rows: 1

   * - Lanes
     - Core (um)
     - West strip (um)
     - Gap between lane rows (um)
     - Result
   * - 5
     - 131.3 x 402.6
     - 2.0
     - 38.5
     - does not fit; the script stops
   * - 6
     - 143.7 x 439.8
     - 14.4
     - 31.3
     - fits (run r3)
   * - 7
     - 155.1 x 474.1
     - 25.8
     - 25.7
     - fits

The width of the six macro columns is fixed, while the core's width grows
with the square root of the area, so the strip closes below six lanes. The
chosen count of six is the smallest that fits the upright arrangement.
