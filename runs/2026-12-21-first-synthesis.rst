First synthesis of every level
==============================

The first synthesis at full size (slow corner, RVT and LVT, 1.0 GHz, scan
flops not yet swapped in) replaced the plan's size estimates. Figures are from
each level's synthesis log at commit 1f2ba8d and, for the slice, at 5f586fc
after the forwarding fix.

.. list-table::
   :header-rows: 1

   * - level
     - estimate (cells)
     - synthesized (cells)
     - registers
     - cell area (um2, macros included)
   * - sou_slice, each of four
     - 24,000
     - 27,367
     - 4,219
     - 5,178
   * - sou_admission
     - 19,000
     - 1,768
     - 654
     - 1,396
   * - sou_top, own logic
     - 10,000
     - 3,799
     - 1,434
     - 26,265 (partitions' placed views included)

The four slices, the admission and the top's own logic come to 115,000
synthesized cells and 28 macros. Clock trees, hold buffers and port buffers
take the placed and routed total to about 141,000.

The slice is 14% above its estimate. Its registers hold the forwarded state of
the last decisions (Q and Q1, 256 bitmap bits and four slot words each) and the
wide state of stages 7 to 9, which the plan's estimate did not count. ``SLOTS``
stays at 4, the only value that gives 28 macros; at ``SLOTS`` = 8 the slice
synthesized to 49,210 cells and would need 32 macros in all.

The admission and the top stay far below their estimates, as the design
review's finding R10 expected, since the planned logic is a four-stage lookup,
a credit counter, the register bridge, seven counters and a 24-entry FIFO. The
planned sizes are corrected to the synthesized figures and no logic is added.
The floorplan is sized from these figures: the admission's core is
2,768 um2 and each slice's 10,418 um2 at a starting utilization of 53%.
