Floorplan
=========

The LFE5U-85F is a grid of tiles, 127 columns (0 at the left edge to 126 at the right) by 96 rows (0 at the top edge to 95 at the bottom), as nextpnr and the Trellis database number them. Logic slices fill the grid. The block RAMs (EBR) and the multipliers (DSP) sit in horizontal rows that span almost the whole width, the I/O cells line the four edges, and the four PLLs sit near the corners. The design puts each external interface next to its own edge and leaves the interior, with its EBR and DSP rows, to the core.

Device layout
-------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Where
     - In the device
     - Used
   * - I/O, top edge
     - Row 0. Bank 0 in columns 4 to 65, bank 1 in columns 69 to 121
     - 60 bonded balls
     - 54
   * - I/O, left edge
     - Column 0. Bank 7 in rows 11 to 44, bank 6 in rows 47 to 92
     - 65 bonded balls
     - 56
   * - I/O, right edge
     - Column 126. Bank 2 in rows 11 to 44, bank 3 in rows 47 to 92
     - 67 bonded balls
     - 56
   * - I/O, bottom edge
     - Row 95. Bank 8 (configuration) in columns 4 to 18
     - 13 bonded balls
     - 0
   * - EBR (DP16KD)
     - Rows 22, 46, 70 and 82, columns 4 to 120, 52 per row
     - 208
     - 197
   * - Multipliers (MULT18X18D)
     - Rows 10, 34 and 58, columns 4 to 119, 52 per row
     - 156
     - 96
   * - PLL (EHXPLLL)
     - Upper left (column 1, row 4), upper right (125, 4), lower left (2, 94), lower right (124, 94)
     - 4
     - 1, upper left
   * - Global clock buffers (DCCA)
     - Top edge, centre row 46, bottom edge
     - 56
     - 3
   * - LUT4
     - Slices over the whole grid
     - 83,640
     - 36,443

The positions and counts come from nextpnr's database of the device, the used counts from ``make synth`` on commit 8d9bb58 and from the pin table. Note that no multiplier lies below row 58 and no EBR below row 82.

Clock inputs and the PLL
------------------------

The oscillator enters on ball A6 (column 4 of the top edge), the dedicated input of the upper-left PLL, and nextpnr places the PLL at that site when it packs the design. The bridge clock enters on ball B11 (column 65, the middle of the top edge), a primary clock input. The PLL's two outputs and ``usb_clk`` are promoted to the global network, which reaches every tile, so a unit's position is not tied to where its clock enters. The clock and reset plan gives the frequencies and the PLL settings.

Where the units sit
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Intended position
     - Reason
   * - SDRAM channel A (controller, refresh keeper, sdram sides of its FIFOs)
     - Left edge, beside banks 7 and 6
     - Its 56 pins are registered in the left I/O cells on the sdram clock, and the controller's paths to those registers get one 10 ns cycle
   * - SDRAM channel B
     - Right edge, beside banks 2 and 3
     - As channel A, on the right I/O cells
   * - Host bridge (bus engine, parser, packet multiplexer, FIFO host sides)
     - Top edge, around the middle
     - Its 46 registered pins span the top edge, and ``usb_clk`` is the clock with the least margin (107.22 MHz against 100 MHz on seed 1 of the release route of 4d34505, with a worst path in lane 1's output FIFO, from the synchronized write pointer through its Gray decode into the read address)
   * - Control domain
     - Near the bridge
     - The three register FIFOs join it to the bridge, and its paths are timed at the core period of 20 ns
   * - Core (front end, estimator, fetch engines with tile caches, filter lanes, OBMC blenders, packers) and trace buffer
     - The interior
     - It holds every EBR and multiplier user, and the rows of both run across the whole width

No constraint holds any unit in these positions (see `Placement regions`_). The core's demand on the resource rows decides much of its layout.

* Each filter lane has five 8-tap filter units, 40 multipliers, and the coefficient row that a pixel selects must reach all of them in one stage. One multiplier row holds 52, so a lane can keep its 40 in one row. The estimator needs 8 and the two OBMC blenders 4 each.
* The image uses 199 of the 208 EBR, so the four EBR rows are 96% full and no unit can have a row to itself. Each fetch engine takes 49 (33 data, 6 tags, 10 unit queue), nearly one row, the OBMC blenders 18 each, the trace buffer 22, the front end 13, the filter lanes 10 each and the packers 4 each.
* The SDRAM channels and the bridge take no EBR and no multiplier, because their FIFOs are in distributed RAM, so they need nothing from the interior rows.

The first full place and route (run record "First full place and route", commit 3cb5bf2, seed 1, before the trace buffer was connected) had no placement constraint. Its placer put the SDRAM channels at their left and right pins and the bridge, the control domain and both packers at the middle of the top edge, as planned, and split the core by lane.

Placement of the release route
-------------------------------

The release route of commit 4d34505 (run record "Release route of 4d34505", seed 1, the committed seed) has no placement constraint. Its placement follows the intended positions except for the control domain. The picture ``runs/2026-12-22-release-4d34505-seed1.png`` shows one square per tile with a placed cell. The routes of d21fbc5 (``runs/2026-12-22-release-d21fbc5-seed1.png``) and of release 1.0 (``runs/2026-12-21-release-dfc8940-seed1.png``) are kept for comparison. In the route of d21fbc5, one blender sat in the upper right beside the capture unit. In release 1.0 the blenders sat to the right of the centre. In the present route both blenders sit in the upper left. The positions below are the middle 80% of each unit's cells, read from the routed design.

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
     - Where seed 1 placed it
   * - Yellow
     - SDRAM channels A and B
     - Along the left and right edges, beside their pins
   * - Grey, red, dark grey
     - Host bridge, capture unit, control domain
     - The bridge along the top edge right of the middle, and the capture unit in the top right corner. The control domain is spread widely, with most of it at the left side at mid-height, away from the bridge. Its paths are timed at the 20 ns core period
   * - Green, dark green
     - Filter lanes 0 and 1
     - The left half below the blenders, lane 1 above lane 0
   * - Light and dark blue
     - Fetch engines with their tile caches
     - The centre, lane 1's above lane 0's
   * - Browns
     - OBMC blenders
     - Both in the upper left, lane 1's at the top edge
   * - Orange, red-orange
     - Front end, estimator
     - The front end across the lower half right of the lanes, and the estimator in the lower right corner
   * - Lilac, pink, purple
     - Trace buffer and packers
     - The top, the packers between the blenders and the bridge, and the trace buffer among the bridge's cells

Placement regions
-----------------

The flow uses no placement region, and nextpnr places every cell freely. Two attempts to hold the units to their intended positions with a pre-place script did not legalise. The script held channel A to the left 28 columns, channel B to the right 28, the bridge to the top 22 rows and each lane to one half of the device. With the static placer, its strict legalisation had not finished after 25 minutes. With the HeAP placer, placement stopped because a carry chain found no legal place. The free placement already keeps the channels and the bridge at their pins, and the release route's timing is in the run record.
