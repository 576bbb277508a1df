Trial synthesis and the choice of TAPS
======================================

The full RTL was synthesized for both kits at the slow corner with the
project's synthesis script, at TAPS = 8 from commit dc95d8a and at 6 and 10
from copies of the package with only TAPS changed. Counts are the synthesis
estimate before scan, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - TAPS
     - ASAP7 cells
     - ASAP7 area (um2)
     - IHP cells
     - IHP area (um2)
     - ASAP7 against 47,000
     - IHP against 32,000
   * - 6
     - 22,252
     - 2,998
     - 37,883
     - 472,505
     - −53%
     - +18%
   * - 8
     - 26,531
     - 3,565
     - 45,991
     - 566,881
     - −44%
     - +44%
   * - 10
     - 30,900
     - 4,140
     - 54,190
     - 661,161
     - −34%
     - +69%

No value comes near both planned sizes. ASAP7 maps the adders of the
compressor trees onto the kit's full-adder cell, which IHP lacks, so the IHP
netlist has 1.7 times the cells of the ASAP7 one, where the plan assumed 0.7.
Barring the full-adder cell on ASAP7 gave 35,777 cells at TAPS = 8, with 34%
more area and no timing gain, so it was not kept.

TAPS is set to 8, the value whose larger miss of the two planned sizes is
smallest (44% against 53% at 6 and 69% at 10). At 8 the IHP area also matches
the planned 0.55 mm2. The value stands in the package and serves both kits.
