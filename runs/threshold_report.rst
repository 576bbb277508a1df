Threshold shares in the stage reports
=====================================

The stage reports gave the share of SLVT cells alone, so the RVT and LVT
shares of a layout had to come from ``make speed-grade``. Each stage now
counts every threshold that the kit settings name in ``vt_patterns``, over
the cells without fill and taps, and prints one line for them. The IHP kit
has one threshold and prints none. The grade's finish stage gives:

.. code-block:: text

   utilization: 29098 cells, 3986.8 um2 in 6892.9 um2 of rows outside the notch, 57.8%
   vt share: rvt 16669 (59.7%), lvt 7661 (27.4%), slvt 3601 (12.9%) of 27931 cells

The grade's floorplan places its pins from the LEF that ``pin_reference``
names in its settings (``views/teq_asap7.lef``), and that LEF is now a
digested input of the grade's floorplan stage. The input lists of the other
levels are unchanged. A comment line appended to the LEF changed the grade's
floorplan digest, and the digest returned once the file was restored.

Rebuild
-------

The build folder started as a copy of that of the release run of 1.3
(b266b69), stamped newer than the checkout. With the pin reference as an
input alone, ``make finish KIT=asap7_1g2`` redid the grade's floorplan in
4 s. The database it wrote equals the release's byte for byte, so no later
stage was redone.

The stage reports are a digested input of every layout stage, and the kit
settings that hold ``vt_patterns`` are also inputs of synthesis. Every level
was therefore rebuilt, one at a time, with ``LAYOUT_THREADS=4``, while the
machine was shared with other jobs. Each synthesized netlist and each final
DEF and netlist was compared with release 1.3's.

.. list-table:: Rebuild of every level
   :header-rows: 1

   * - Level
     - Synthesis
     - Layout stages redone
     - Layout time
     - Against release 1.3
   * - ``teq_asap7``
     - 15 s
     - floorplan to finish
     - 326 s
     - equal byte for byte
   * - ``teq_asap7_1g2``
     - 13 s
     - floorplan to finish
     - 355 s
     - equal byte for byte
   * - ``teq_ihp``
     - 17 s
     - floorplan to finish
     - 282 s
     - equal byte for byte
   * - ``teq_asap7_r1``
     -
     - eco, finish
     - 109 s
     - equal byte for byte
   * - ``teq_ihp_r1``
     -
     - eco, finish
     - 100 s
     - equal byte for byte

The layout times include the GDS merge. Each GDS file differs from the
release's only in the dates of its library and structure headers, which a
comparison record by record showed.

Before and after
----------------

.. list-table:: Finish stage, threshold lines
   :header-rows: 1

   * - Level
     - Release 1.3
     - Now
   * - ``teq_asap7``
     - slvt share: 1026 of 27584 cells, 3.7%
     - rvt 22403 (81.2%), lvt 4155 (15.1%), slvt 1026 (3.7%) of 27584 cells
   * - ``teq_asap7_r1``
     - slvt share: 1026 of 27601 cells, 3.7%
     - rvt 22420 (81.2%), lvt 4155 (15.1%), slvt 1026 (3.7%) of 27601 cells
   * - ``teq_asap7_1g2``
     - slvt share: 3601 of 27931 cells, 12.9%
     - rvt 16669 (59.7%), lvt 7661 (27.4%), slvt 3601 (12.9%) of 27931 cells

Note that ``make speed-grade`` counts every cell of the layout, the 1,167 tap
cells included, which are RVT. Its shares of 82 / 14 / 4% for ``teq_asap7``
and 61 / 26 / 12% for the grade (runs record Release 1.3) are therefore not
those of the finish report.

Not run
-------

Sign-off, the project's own checks, the views and CI were not run on the
rebuilt layouts, whose final DEF and netlist equal the signed-off ones. The
databases were compared through their DEF only.
