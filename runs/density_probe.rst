Density rules on the IHP macro
==============================

Sign-off leaves the kit's density rules out for a block. To learn what the
chip's fill must make up, the IHP GDS of the sign-off at commit 5dc126e was
run once through sign-off's DRC with the density rules added, from a copy of
the configuration outside the repository. No fill other than filler cells is
drawn in the macro.

::

    FAIL  drc          3 of 15 items passed, 615 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The global minimum density failed on Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, and the 800 um window coverage on Metal2 to Metal5. No other rule
of the 862 that ran failed. TopMetal2 is the chip's layer above the macro, so
the macro can never meet its rule alone, and the density configuration was not
adopted. The chip's fill must cover the macro's free area, and the integration
notes say so. The ASAP7 deck was not run with density rules.
