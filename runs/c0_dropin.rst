Drop-in check of revision C0
============================

C0 must fit A0's slot on the chiplet unchanged (*Specification of ide_tx*,
*Revision C0*, *Footprint*). ``scripts/c0_dropin.tcl`` checks that. It runs
``flow/ide_tx_c0/footprint_table.tcl`` on C0's database and compares the
table that it writes with ``flow/ide_tx_c0/a0_footprint.txt``, which the same
script wrote from revision A0's final database of run a0_r9 (release 1.1). The
table holds the die polygon, every signal pin with its direction, layer and
rectangle, the M8 and M9 straps of VDD and VSS, and the bump points that
``flow/lib/bump_sources.tcl`` places on them, all in um to 1 nm. The
comparison is exact. A missing or unreadable input, a table line that cannot
be read and an empty part of A0's table each fail the check.

The reference table has 875 pins, 124 straps (29 on M8 and 33 on M9 for each
rail) and 233 bump points (128 on VDD, 105 on VSS). Its bump points were
compared once with the ``[power]`` sources of ``signoff/ide_tx.toml`` and are
the same 233 points.

Running the check
-----------------

CI stops C0's flow at global placement, so the check reads the placed
database there::

    make c0-dropin ODB=build/flow/ide_tx_c0/results/3_3_place_gp.odb

which runs ``ODB=<database> openroad -no_init -exit -threads 1
scripts/c0_dropin.tcl``. Without ``ODB=`` the target reads C0's final
database. To check an abstract from ``make views``, run the script with
``LEF=<abstract>`` in place of ``ODB=``. Every part but the bump points is
then compared, because an abstract does not carry them, and they follow from
the outline and the straps. The table of the input is written to
``build/dropin`` (``DROPIN_DIR=`` chooses another folder). A run takes about
3 s.

To write the reference table again, run the generator on A0's final
database::

    ODB=build/eco/ide_tx/a0/results/6_final.odb TABLE=flow/ide_tx_c0/a0_footprint.txt \
      openroad -no_init -no_splash -exit -threads 1 flow/ide_tx_c0/footprint_table.tcl

The committed table was written from run a0_r9's copy of that database, and
its second line gives the exact command.

Runs
----

Every run below used the committed table and the scripts as they stand. The
A0 inputs are run a0_r9's final database, its placed database from the flow
(``3_3_place_gp.odb``) and the abstract of release 1.1's views. The C0 inputs
are the databases of the C0 flow run in ``build/flow/ide_tx_c0``, read while
that run went on.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Differences reported
   * - A0, final database
     - PASS
     - none
   * - A0, placed database
     - PASS
     - none
   * - A0, abstract (``LEF=``)
     - PASS
     - none, bump points not compared
   * - A0 copy with ``ing_tvalid`` moved by 0.048 um
     - FAIL
     - the pin ``ing_tvalid``
   * - A0 abstract copy with the same pin moved
     - FAIL
     - the pin ``ing_tvalid``
   * - 100 kB of random bytes as a database (``garbage.odb``)
     - FAIL
     - cannot be read
   * - A path that does not exist
     - FAIL
     - cannot be read
   * - C0, ``2_1_floorplan.odb``
     - FAIL
     - 124 straps and 233 bump points missing
   * - C0, ``2_floorplan.odb``
     - PASS
     - none
   * - C0, ``3_3_place_gp.odb``
     - PASS
     - none

The moved copy was written by this OpenROAD script (``move_pin.tcl``), which
rebuilds the pin 48 nm higher on the west edge::

    read_db $::env(ODB)
    set bterm [[ord::get_db_block] findBTerm ing_tvalid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 48}] \
      [$box xMax] [expr {[$box yMax] + 48}]
    $moved setPlacementStatus [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    write_db $::env(MOVED_ODB)

run with ``ODB`` at run a0_r9's final database of A0 and
``MOVED_ODB=build/dropin_test/a0_moved_pin.odb``, and checked with::

    ODB=build/dropin_test/a0_moved_pin.odb DROPIN_DIR=build/dropin_test \
      openroad -no_init -no_splash -exit -threads 1 scripts/c0_dropin.tcl

The abstract copy has the same change, made by ``sed`` on the pin's line
(``RECT  0 171.504 0.3 171.528`` to ``RECT  0 171.552 0.3 171.576``).

The check on the moved database ends::

    dropin: outline matches A0's (6 corners)
    dropin: pin ing_tvalid is input M4 0.000 171.552 0.300 171.576, A0's input M4 0.000 171.504 0.300 171.528
    dropin: 874 of 875 signal pins match A0's, 875 in the input
    dropin: 124 of 124 straps match A0's, 124 in the input
    dropin: 233 of 233 bump points match A0's, 233 in the input
    dropin: 1 problem listed above
    dropin: FAIL

and with a file that is not a database::

    footprint: error: cannot read build/dropin_test/garbage.odb (database file is not an OpenDB Database)
    dropin: the table of build/dropin_test/garbage.odb is incomplete or missing
    dropin: 1 problem listed above
    dropin: FAIL

C0's database after the floorplan step has no grid yet, since the grid is
built in the next step (``2_4_floorplan_pdn``), so only outline and pins can
match there::

    footprint: no bump points: bumps: no net VDD
    dropin: the table of build/flow/ide_tx_c0/results/2_1_floorplan.odb is incomplete or missing
    dropin: outline matches A0's (6 corners)
    dropin: 875 of 875 signal pins match A0's, 875 in the input
    dropin: 0 of 124 straps match A0's, 0 in the input
    dropin: 0 of 233 bump points match A0's, 0 in the input
    dropin: 358 problems listed above
    dropin: FAIL

The placed database of C0, the one that CI checks, passes, and it passed the
same way through ``make c0-dropin``::

    dropin: outline matches A0's (6 corners)
    dropin: 875 of 875 signal pins match A0's, 875 in the input
    dropin: 124 of 124 straps match A0's, 124 in the input
    dropin: 233 of 233 bump points match A0's, 233 in the input
    dropin: PASS

What was not checked
--------------------

C0 has no final database or abstract yet, so the final-database form and the
``LEF=`` form were run on A0's files only. The check does not compare the
vias between M8 and M9, the grid below M8 or the abstract's obstructions. The
grid below M8 is C0's own, and ``make views`` checks that the obstructions
leave the notch free.
