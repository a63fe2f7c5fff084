=======================
Shingle-PG release 1.7
=======================

Release 1.7 bounds the hit latency of a span whose first quad folds at the seam of an odd
texture size under wrap, where one lane needs up to four addresses of one bank. The group
register at the centre of the strip (S6) finds the seams of the group's positions and sends the
group to the lanes once for each fold phase of its busiest lane, in consecutive cycles, and the
decision loop advances a phase that every lane read (*Shingle-PG specification*, sections
Decision loop and Tile cache). Each extra phase costs one cycle instead of a replay of three. A
span whose first quad sits on a corner seam gives its first pixels after 19 cycles in the base
revision and revision 1.1 and after 20 in the final, metal and status revisions, the faster grade
and the derivative, against the limit of 20; in release 1.6 it took 25 cycles in the base
revision and 26 in the final revisions. Conflict-free hits keep three pixels a cycle. The change
is in the base RTL, so every design was laid out again with the same outline, pins and power
grid as before: revision 1.1 by its ECO stage on the new base, the metal and status revisions by
their metal stages on the new final revision.

A row of ``signoff/pending`` now names the one rule of a step that may miss. The faster grade's
floorplan step is open for utilization alone and fails on any other rule.

The interface and the integration notes now state that the AXI outputs are 0 within 12 ``clk``
cycles after both resets fall, that ``axi_rready`` falls between beats under a 16-bit or invalid
format, that the span, pixel and ring outputs fall as soon as their reset falls, that the first
ring copy after a paint reset arrives within 16 ``ring_clk`` cycles, that resets which each
begin less than 16 ``ring_clk`` cycles after the previous one ends count as one for the age of
the status and counter copies, and that while reads may be outstanding the two resets overlap by
at least 200 ns or not at all, with the fabric port reset whenever they overlap (*Shingle-PG
interface*, sections Texture reads, Register ring, Registers and Resets).

Release 1.6
===========

Release 1.6 adds revision ``shingle_pg_modulate_status``, a second change of the final
revision's lower metal masks, for the tapeout in which the final revision's base layers are
frozen first. It is the metal revision with STATUS bit 6, COLOUR_ERROR, which tells a refused
MODULATE colour apart from every other invalid configuration, and it reads ID 0x53504706. The bit
takes three registers, so the metal stage now takes spare flops: a spare flop is free while its
data input is tied and its output drives only the next scan input of its chain, and a change
keeps its clock, scan and output nets (finding S-1 of *Shingle-PG design review*, closed). The
change is made on the metal revision's routed database in Metal1 to Metal4 and Via1 to Via3
alone, with no cell added, removed, resized or moved, so both metal changes go to one metal
respin of the final revision. The metal revision's stage, run again with the generalized
scripts, gives its released DEF and GDS byte for byte, and the six released designs are built as
released.

Release 1.5
===========

Release 1.5 adds the single-lane derivative, ``shingle_pg_single``, for the family's entry part,
whose smaller panel needs one pixel a cycle at 158.4 MHz and whose die has a slot of at most
1.8 mm2 for this block. It is the metal revision's function with the lane count at 1, set in its
design description, and reads ID 0x53504705 (``eco/single.patch``). Its outline of 2,100.0 x
706.9 um, its pins, power grid, clock tree, scan chains and spare cells are its own, derived from
its own netlist by the same scripts as the three-lane revisions'. The bench now runs at the lane
count of the design description, and it takes the findings of release 1.4's review: an exact
reset-length check, mirror and clamp textures taller than 128 texels, and a sweep of a VALID
victim replaced while its tiles are looked up. The clock checks also measure the slew of every
clock-tree pin. The five released revisions are built as released.

Release 1.4
===========

Release 1.4 adds the faster grade, ``shingle_pg_fast``, for the controller's part that runs the
paint clock at 174.24 MHz. It is the metal revision's function with ``eco/fast.patch`` on top,
whose changes keep the lookup's key, the filter's and modulate's products and the AXI and span
inputs shallower with no stage added, and it reads ID 0x53504704. It is placed anew in the
base's outline, pins, pin order and power grid with the final revision's spare cells, and its
clock stage balances the clock groups and clocks the banks 0.5 ns ahead of the registers. The
four revisions of release 1.3 are built and signed off as released.

Release 1.3
===========

Release 1.3 prepares the final revision, ``shingle_pg_modulate``, for a tapeout in which the base
layers are frozen first and the metal layers follow. Its layout now carries 1,462 spare cells in
86 groups, and its ID register takes its revision field from tie cells that a metal change can
swap (``eco/revision.patch``, after ``eco/power.patch``). The first such change is a revision of
its own, ``shingle_pg_modulate_metal``. It accepts only a premultiplied colour and reads ID
0x53504703, and it is made by a scripted stage on the final revision's routed database that
wires the change into free spares and routes only the changed nets. Its sign-off holds the base
layers, Metal5, TopMetal1 and their vias to the final revision's, with no cell added, removed,
resized or moved. The final revision's function at the ports and registers is that of release
1.2, and its outline, pins and power grid are the base's. The clock tree's taps now carry two
buffer stages in place of a clock gate's delay, which cut its hold repair. The base revision and
revision 1.1 are built and signed off as released. Their netlists, DEF files and databases equal
release 1.2's byte for byte, and their GDS files differ only in the header's dates, which are no
longer written.

Release 1.2's final revision, without spares and with revision field 0x02 from plain logic, is
rebuilt from commit cef9d04 with ``make modulate-gds``.

Release 1.2
===========

Release 1.2 recovers area and power in the final revision, which goes to its own tapeout once its
modulate colour is approved. Its function at the ports and registers is that of release 1.0, and
its outline, pins and power grid are the base's. The patch ``eco/power.patch``, applied after
``eco/modulate.patch``, puts clock gates before the registers that hold their values at the
workload, and the final revision's layout shares its tie cells among nearby pins, builds the
scan-enable and reset trees by zone and recovers buffers and cell sizes where slack allows.
Release 1.0's final revision is rebuilt from commit a20fc1c with ``make modulate-gds``.

Release 1.1
===========

Release 1.1 adds revision 1.1 of the base, ``shingle_pg_idle``, to the two revisions of release
1.0. It is the base revision with the fix of finding D-4, so that STATUS.IDLE reads 0 while pixels
wait in the output FIFO or an apply runs, made as an ECO on the base's routed database. The fix
added 8 cells to the base layout, routed 29 changed nets again and moved no base cell. The base ships
first, and the final revision waits for approval of its modulate colour, so revision 1.1 is the
base that a chip takes until then. Release 1.0's two revisions are built and signed off as they
were.

Release 1.0
===========

Release 1.0 delivers both revisions of Shingle-PG as hard blocks with the same outline, pins and
power grid. The base revision, ``shingle_pg``, is the frozen RTL without the modulate colour. The
final revision, ``shingle_pg_modulate``, adds the MODULATE register and the modulate stage of each
lane. Both keep the module name ``shingle_pg`` and the same ports, so a chip can take either
without other changes. What differs between them is given in *Shingle-PG interface*, section
Final revision, and in *Shingle-PG integration notes*.

Deliverables
============

Everything is built from the repository by make. Nothing that the table lists is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Deliverable
     - Base revision
     - Revision 1.1
     - Final revision
     - Metal revision
     - Faster grade
     - Derivative
     - Status revision
   * - RTL
     - ``rtl/``
     - ``build/idle/src/rtl/``, the base with ``eco/idle.patch`` (``make idle-src``)
     - ``build/modulate/src/rtl/``, the base with ``eco/modulate.patch``, ``eco/power.patch``
       and ``eco/revision.patch`` (``make modulate-src``)
     - ``build/metal/src/rtl/``, the final revision's with ``eco/premultiplied.patch``
       (``make metal-src``)
     - ``build/fast/src/rtl/``, the metal revision's with ``eco/fast.patch`` (``make
       fast-src``)
     - ``build/single/src/rtl/``, the metal revision's with ``eco/single.patch``, at the lane
       count of ``build/single/design.json`` (``make single-src``)
     - ``build/status/src/rtl/``, the metal revision's with ``eco/colour_status.patch``
       (``make status-src``)
   * - Layout (GDS)
     - ``make gds``
     - ``make idle-gds``, the ECO stage on the base's final database
     - ``make modulate-gds``
     - ``make metal-gds``, the metal stage on the final revision's final database
     - ``make fast-gds``
     - ``make single-gds``
     - ``make status-gds``, the metal stage on the metal revision's final database
   * - Hand-off views: GDS, LEF abstract, routed netlist, Liberty and SPEF for each corner,
       plain SDC for each mode and corner
     - ``make handoff``, into ``build/handoff/shingle_pg/``
     - ``make handoff``, into ``build/handoff/shingle_pg_idle/``
     - ``make handoff``, into ``build/handoff/shingle_pg_modulate/``
     - ``make handoff``, into ``build/handoff/shingle_pg_modulate_metal/``
     - ``make handoff``, into ``build/handoff/shingle_pg_fast/``
     - ``make handoff``, into ``build/handoff/shingle_pg_single/``
     - ``make handoff``, into ``build/handoff/shingle_pg_modulate_status/``
   * - Sign-off
     - ``signoff run signoff/shingle_pg.toml``
     - ``signoff run signoff/shingle_pg_idle.toml``
     - ``signoff run signoff/shingle_pg_modulate.toml``
     - ``make metal-signoff-run``
     - ``make fast-signoff-run``
     - ``make single-signoff-run``
     - ``make status-signoff-run``
   * - All seven from a clean checkout, with every check
     - ``make signoff``
     - ``make signoff``
     - ``make signoff``
     - ``make signoff``
     - ``make signoff``
     - ``make signoff``
     - ``make signoff``

The final revision's layout is built by the base flow's scripts with its pins taken from the
base's final DEF and the recovery settings of ``eco/eco.mk``. ``make signoff`` checks that its outline, pins and pin order are the base's
(the sign-off's frozen check) and that its supply wires on every layer are the base's
(``make supply_check``). Revision 1.1's sign-off also holds every base cell's place and the
clock tree to the base's final DEF, and ``make idle-supply-check`` compares its supply wires.
The metal revision's sign-off holds every cell, the clock tree, the base layers, Metal5,
TopMetal1 and their vias to the final revision's final DEF, and ``make metal-supply-check``
compares its supply wires with the final revision's. The faster grade's sign-off holds its
outline, pins, pin order and TopMetal1 to the base's final DEF, and ``make fast-supply-check``
compares its supply wires with the base's. The derivative has an outline of its own, so its
sign-off holds nothing to another layout, and ``make single-check-floorplan`` checks its
floorplan rules. The status revision's sign-off holds every cell, the clock tree, the base
layers, Metal5, TopMetal1 and their vias to the metal revision's final DEF, ``make
status-frozen-final`` holds them to the final revision's as well, and ``make status-supply-check``
compares its supply wires with the metal revision's.

Status
======

The figures and the verdicts of this release are in the README, from the ``make signoff`` run
that it names.
