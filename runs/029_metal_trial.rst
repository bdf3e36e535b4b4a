029: the metal revisions' layout flow on a trial edit list
===========================================================

The metal revisions A1 and B1 will reconnect spare cells of the routed A and B layouts and
change nothing below the metal and via layers. The spare base is not built yet, so the
flow was proved out on release 1.2's routed layouts, which have no spares,
with a trial edit list of its own (``tests/metal/trial_edits.tsv``). It keeps the function
and moves real pins. The two inputs of the NAND gate ``_067603_`` on ECC_ADDRESS[10]'s read
path swap places, one load of ``net34004`` moves to ``net20815``, which is driven by a sibling
buffer of the same net, and the tie of the SRAM pin ``u_rbuf_word2 B_BIST_DIN[0]`` moves to
a new net ``trial_tie_653`` in place of ``net653``, which the edits leave empty.

::

    make revision-a1 METAL_BASE=/var/cache/sussex-dmc/build_release12 REVISION_EDITS_A1=tests/metal/trial_edits.tsv THREADS=2
    make revision-b1 METAL_BASE=/var/cache/sussex-dmc/build_release12 REVISION_EDITS_B1=tests/metal/trial_edits.tsv THREADS=2
    make metal-cases METAL_BASE=/var/cache/sussex-dmc/build_release12 THREADS=2

Both ended with exit 0. The base sums in ``eco/base.sha256`` are those of release 1.2's A and
B files, and they must be written again from the spare base.

Method
------

The router moves untouched neighbours and clock trunks in an incremental route, so the
touched nets are routed in a scratch layout instead. The edits are applied to the routed
database, and the touched nets (those whose pins changed) lose their wires. The patched DEF
is then read into a scratch session, and every other net becomes a special net whose
wires are special wiring of exactly the same shapes. That scratch DEF is read again, and
global and detailed routing see only the touched nets as signal nets. Their new wiring is
spliced into the patched DEF, and every other net must read byte for byte as in the start's
DEF. The revision's database is read from the spliced DEF, and its final views and GDS
merge run as for B.

::

    Metal: edits 1 net_create, 5 disconnect, 5 connect
    Metal: 209717 cells kept as they are
    Metal: 5 nets to route, 0 left with one pin, 1 removed
    Scratch: 81894 nets held as special wiring (1468538 shapes, 4864 patches split, 5 grown), 351 held without wires, 5 left to route
    Route: 5 of 5 nets routed, 0 violations
    Route: 0 antenna violations on the routed nets
    Splice: 5 nets rerouted, 5 touched, 82245 kept byte-equal to the start, 1 removed

B1 gave the same lines with 82,305 held nets (1,472,072 shapes) and 82,656 nets kept
byte-equal. The routing's own check after the last pass covers the whole scratch layout,
held wiring included, and found no violation. Outside its nets the spliced DEF equals the
start's, so components, fill, pins, blockages and the supply nets are unchanged.

Sign-off's frozen check was run on A1 and B1 with a trial copy of each new configuration,
which takes the release 1.2 design description and synthesis, since the patched RTL and its
synthesis do not exist yet (``signoff run ... --only frozen``). Both passed 6 of 6 items
(base layers, clock tree, ports, pins, pin order, outline) with 0 cells added, removed,
resized or moved. Sign-off counts 6 nets rerouted, the 5 touched nets and the emptied
``net653``.

OpenROAD's own DRC (``drt::check_drc``) was run on A's DEF and on A1's spliced DEF. It found
the same 9 violations in both (3 minimum width and 6 spacing on Metal2 and Metal3, none on
a touched net). A passed sign-off's DRC in run 027, so they are that checker's own readings,
and the revision adds none.

Timing
------

The new paths are timed one corner a session, setup and transition at the slow corner and
hold at the fast one. Before routing, the touched nets are estimated on their placement
and every other net keeps the base's extraction with sign-off's rules. After routing, the
whole layout is extracted the same way. The hold uncertainty between the clocks is 90 ps in
A1 and 110 ps in B1, from the steppings' constraints.

===============================================  =========  =========  =========  =========
figure (ns)                                      A1 before  A1 routed  B1 before  B1 routed
===============================================  =========  =========  =========  =========
setup through ECC_ADDRESS[10], slow              +4.659     +4.651     +4.658     +4.650
setup through net20815, slow                     +1.586     +1.592     +1.586     +1.592
hold through net34004, fast                      +0.574     +0.571     +0.554     +0.551
hold from the ECC registers into clk_ctl, fast   +0.192     +0.192     +0.172     +0.172
worst transition on a touched net, slow          0.420      0.489      0.420      0.489
whole layout, func, setup slow                   n/a        +0.786     n/a        +0.787
whole layout, func, hold fast                    n/a        +0.051     n/a        +0.068
===============================================  =========  =========  =========  =========

No path missed setup's 0.4 ns, hold or the transition limits (1.0 ns in A1, 0.75 ns in B1).
The whole layout's figures for A1 equal the flow's routed report of release 1.2's A (+0.786
and +0.051 ns), and the hold from the ECC registers equals sign-off's between the clocks in
release 1.2 (+0.192 and +0.172 ns).

Hold mend
---------

The trial base has no spares, so the hold mend was tried on a second trial list
(``tests/metal/trial_hold_edits.tsv``). It takes the hold buffer ``hold38297`` out of the path
into the SRAM pin ``u_wbuf_lane3 A_DIN[20]``, ties its input low and leaves its output open,
and a spare list of that one cell stands in for the base's (``METAL_SPARES``,
``METAL_SPARE_DELAYS``).

::

    make revision-a1 METAL_BASE=... REVISION_EDITS_A1=tests/metal/trial_hold_edits.tsv \
      METAL_SPARES=tests/metal/trial_hold_spares.tsv METAL_SPARE_DELAYS=hold38297 THREADS=2

    Metal: estimated, fast, hold through net36749: +0.001 ns, u_axi_slave.buffer_write_data[108]$_DFF_PP0_/Q (clk) to u_wdata_path.u_wbuf_lane3.g_256x32.u_macro/A_DIN[20] (clk)
    Metal: MISS hold through net36749 below 0.02 ns
    Mend: u_wdata_path.u_wbuf_lane3.g_256x32.u_macro/A_DIN[20] behind hold38297, 12.9 um away
    a1: hold mends written to build/flow/metal/a1/hold_mends.tsv, which the next make revision-a1 applies

The first version held the estimate to 0 ns of hold, so this path passed before routing and
missed after it (-0.004 ns). The estimate now keeps 20 ps in hand, as the ECO's hold repair
does. The second run applied the six mend edits, so the buffer went back in series through
a new net ``metal_hold_1``. Only that net was routed (0 violations, 82,249 nets kept
byte-equal), and it read +0.241 ns of hold on the estimate and +0.236 ns routed.

Run times
---------

On 2 threads, for A1, with wall time and peak memory of each step:

==============================================  ======  ========
step                                            s       GB
==============================================  ======  ========
base sums, DEF and GDS                          9.7     0.23
base extraction, both corners                   53.1    1.17
edits                                           2.2     0.66
estimated timing, slow and fast                 4.0     0.62
scratch layout                                  2.5     0.45
routing of the touched nets                     9.9     0.75
splice and its checks                           6.1     0.84
database from the spliced DEF                   0.8     0.33
final views                                     12.6    1.14
GDS merge                                       15.3    0.80
routed extraction                               44.2    1.17
==============================================  ======  ========

The whole of ``make revision-a1`` took 178 s, and B1 114 s with its base extraction kept
from the run before. OpenROAD's DRC of the whole layout took 231 to 262 s and 7.5 GB.

What failed on the way
----------------------

- OpenROAD's Tcl has no ``odb::dbWireShapeItr``, so the held nets' shapes can't be read
  there. The scratch layout is built in the place-and-route tool.
- The DEF writer gives a special rectangle as a path of even width, and stopped on 4,864
  patches that are odd both ways (5 by 175 nm, for instance). Growing them by 1 nm wrote the
  DEF, but then the routing check found 4,734 violations in the held wiring, 4,722 of them
  off the 5 nm grid. A patch as a via of its own is refused by the DEF reader (a via needs
  three shapes). Each such patch is now two rectangles one grid step shorter, which overlap
  to the exact shape. Five patches of 5 by 5 nm grow by 5 nm, which the check passed.
- B's start DEF carries a comment line of its writer, which the patched DEF lacks. The splice
  now compares the header without comment lines.
- Going back from the hold trial to the first list rebuilt nothing, since the older list
  file was not newer than the patched DEF. A stage key of the base's and the list's names
  and of the list's content now starts the revision again, as the base flow's keys do.
- OpenROAD's router on the same scratch DEF refuses ``-bottom_routing_layer`` (DRT-0509).
  Without the layer options it kept to Metal2 and Metal3 and still had 2 violations after
  59 passes and 30 minutes, each pass slower than the last, when it was stopped. The
  place-and-route tool routes instead.

Not checked
-----------

- Hold mending ran only on the second trial, with a freed hold buffer in place of a spare,
  and not on the ECC paths, which kept +0.192 ns (A1) and +0.172 ns (B1).
- Antenna violations stop the routing step. Mending by a spare diode or a layer change is
  not written, and no antenna violation came up.
- The committed sign-off configurations were only validated. Their design description and
  synthesis do not exist yet, and no sign-off DRC, LVS, equivalence or timing was run on A1
  or B1.
- The clock trunks are held as special wiring, so new wires keep the LEF's spacing to
  them, not their double-spacing rule. Sign-off checks the LEF's spacing only.
- The GDS of A1 was not compared layer by layer with A's.
