017: IR drop fed at the chip's TopMetal2 crossings
==================================================

Up to run 013, sign-off fed each supply over the whole of its TopMetal1 pin shapes.
That holds every TopMetal1 strap at the supply over its full length, so the straps carry
no current in the analysis and the drop shows only the Metal1 rails and the SRAM straps.
The chip will instead join the block from TopMetal2 straps that cross the TopMetal1
straps, so this run feeds each net at those crossings only.

The chip grid assumed is the one in the *sussex-dmc integration notes*, section Power:
TopMetal2 straps 10 um wide, one VDD and one VSS in every 100 um, VDD centred 25 um above
the south die edge. ``make power-sources`` reads the TopMetal1 straps of each net from the
routed database and writes a source at the centre of every crossing where a chip strap of
the same net lies across the whole strap. It gave 565 sources on VDD and 568 on VSS (19
full-height straps of each net crossed 29 times, and the short straps beside the SRAMs
once or twice each). The list is ``signoff/sussex_dmc.sources.toml``, which the sign-off
configuration includes.

Both runs were made on the routed layout of run 013 (the DEF and GDS in the build folder,
unchanged), with the frozen RTL and no change to the grid.

``signoff run signoff/sussex_dmc.toml --only ir --out build/signoff_ir -j 4``:

::

    PASS  ir           2 of 2 items passed, 360 s
            note: static, with ideal supplies: VDD at the 565 points of power.sources; VSS at the 568 points of power.sources

=========  ============================  ==============================  ========================
Rail       run 013, whole pin shapes     run 017, crossings (offset 25)  crossings, offset 75
=========  ============================  ==============================  ========================
VDD        0.90 mV (0.08%)               0.92 mV (0.08%)                 0.91 mV (0.08%)
VSS        1.08 mV (0.09%)               1.09 mV (0.09%)                 1.09 mV (0.09%)
=========  ============================  ==============================  ========================

Power was 75.9 mW in all three. The limit is 3%, 36 mV. The last column comes from a
second run with the chip grid moved north by half a pitch (``make power-sources
CHIP_TM2_OFFSET=75`` into a file under ``build/``, run with a copy of the configuration
that includes it, 568 and 546 sources), which shows that
the figure does not hang on where the chip's straps fall. The drop barely moves because
TopMetal1 has 0.021 ohm a square, and between crossings 100 um apart each strap carries
at most 0.16 mA. Nearly all of the drop stays in the Metal1 rails between the straps and
in the SRAMs' Metal5 and Metal4. The grid was therefore left as it is.

Current density
---------------

``make check-current-density IR_DIR=build/signoff_ir/ir`` judges every row of
``VDD.current.csv`` and ``VSS.current.csv`` against the DCCURRENTDENSITY of the technology
LEF. A via row is taken as one cut and a wire at its layer's minimum width, so each figure
is an upper bound. The worst of both nets, before (run 013's analysis, the same check on
``build/signoff/full5/ir``) and after:

==========  ===========  ===============  ===============  ======
Layer       limit        run 013          run 017          share
==========  ===========  ===============  ===============  ======
Via1-Via4   0.4 mA/cut   0.0500           0.0499           12.5%
TopVia1     1.4 mA/cut   0.0500           0.0499           3.6%
Metal1      1 mA/um      0.3156           0.3157           31.6%
Metal4      2 mA/um      0.2653           0.2666           13.3%
Metal5      2 mA/um      0.1527           0.1724           8.6%
TopMetal1   15 mA/um     0.0000           0.0999           0.7%
==========  ===========  ===============  ===============  ======

::

    VDD    Via4         10803    0.0499    0.4 mA/cut    12.5%  1119.8800 1149.1200
    VDD    TopMetal1     7050    0.0999     15 mA/um      0.7%  61.4800 1519.5600
    VSS    Metal1      401790    0.3157      1 mA/um     31.6%  1155.3600 1145.3400
    Current density check: passed

The worst via is the stack from a Metal1 rail to the TopMetal1 strap at x = 1119.88 um,
and the feed leaves it as it was. Only TopMetal1 takes current now, far below its limit.
``make current-density-cases`` showed the check failing on each of its three bad reports
(a Via4 row at 0.5 mA, a row cut short, a header with no rows), each with its "Fails with:"
text. A missing report also fails it.

Not checked: the chip's own TopVia2 and TopMetal2, which lie outside the block (an
estimate of them is in the integration notes). The cut counts behind each via row, which
the analysis does not report, so the per-cut figures are bounds. The other sign-off
checks, which nothing here changes, were not run again.
