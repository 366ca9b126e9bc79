r07: top outline for routing
============================

The top was taken from the r05 floorplan through the clock tree and global routing five times, each time with views of the routed slice before its ECO stage (written one corner a session without input drivers), changing the outline between runs (``make top-route``, 4 threads).
Each step was judged at global routing, from the congestion reports and the cells' moves between stages.

Cause
-----

With the planned 56.7 um south strip, the flow's own legalization after the clock tree moved 1,335 cells by more than 100 um, up to 1.5 mm, from the middle of the south strip into the north strip::

   max displacement         1421.8 u
   delta HPWL                   75 %
   (1505.16, 'fanout5165', 3023.52, 6.09, 2947.2, 1434.93)

The south anchors covered two thirds of their rows and the logic beside them filled the middle of the strip to 80% (250 um bins), so the clock tree and 1,342 hold buffers found no room.
Global routing then ran two rounds of 30 extra iterations without clearing its overflow, most of it over the slices, where the abstract leaves no capacity on Metal1 to Metal5.

Fix
---

.. list-table::
   :header-rows: 1

   * - step
     - change
     - result at global routing
   * - a
     - south strip 113.4 um, south anchors at a third of their rows
     - after the tree, largest move 646 um (clock gates only); overflow under the tile SRAMs and in the middle of the south strip
   * - b
     - south strip 151.2 um
     - south strip clear; overflow under the west SRAM, which stood over slice 1's pins
   * - c
     - SRAMs 3,000 um apart, channels 80.16 um
     - 7 nets routed straight over the slices (178 overflowing tiles each)
   * - d
     - nets across the slice row buffered at the nearest channel (35 nets, ``flow/top/pre_global_route.tcl``)
     - 245 overflows in the 44.6 um band under the SRAMs, at the channel entrances
   * - e
     - north strip 402.2 um (band 63.5 um), channels 93.12 um
     - no overflow

The global router searches near a net's bounding box, so a net whose pins sit above and below one slice was routed straight over it (step c). The new buffers give each such net a leg that ends at a channel.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2686465        225543            8.40%             0 /  0 /  0

Step e is the outline of run r08.
Not run in these steps: detailed routing (step d only, and stopped), timing beyond the flow's own repair logs.
