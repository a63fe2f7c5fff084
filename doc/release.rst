=======================
Shingle-PG release 1.0
=======================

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
   :widths: 30 35 35

   * - Deliverable
     - Base revision
     - Final revision
   * - RTL
     - ``rtl/``
     - ``build/modulate/src/rtl/``, the base with ``eco/modulate.patch``
       (``make modulate-src``)
   * - Layout (GDS)
     - ``make gds``
     - ``make modulate-gds``
   * - Hand-off views: GDS, LEF abstract, routed netlist, Liberty and SPEF for each corner,
       plain SDC for each mode and corner
     - ``make handoff``, into ``build/handoff/shingle_pg/``
     - ``make handoff``, into ``build/handoff/shingle_pg_modulate/``
   * - Sign-off
     - ``signoff run signoff/shingle_pg.toml``
     - ``signoff run signoff/shingle_pg_modulate.toml``
   * - Both revisions from a clean checkout, with every check
     - ``make signoff``
     - ``make signoff``

The final revision's layout is built by the base flow's scripts with its pins taken from the
base's final DEF. ``make signoff`` checks that its outline, pins and pin order are the base's
(the sign-off's frozen check) and that its supply wires on every layer are the base's
(``make supply_check``).

Status
======

The figures and the verdicts of this release are in the README, from the ``make signoff`` run
that it names.
