=========================
Top, Stages on Content
=========================

Each top stage of the three products, from the floorplan to the final database, now depends on a stamp that
holds the SHA-256 of everything that the stage reads, as the lane's stages do. The stamp lists the stage's
scripts and settings, the constraints, the lane's views and abstract, the database of the stage before it and the
kit's libraries, abstracts and extraction rules (through one kit stamp per top). Its last line holds the
variables that reach the stage's command, such as the level's folders, the constraint files, the thread count and
the grade. The stamp is rewritten only when a line changes, so a stage runs again for new content and never for a
new date alone. The top's drops, pictures, floorplan check, GDS, hand-off views and scan shift views follow the
same rule. The commands of the stages and their order are those of release 1.5.1.

The runs below show which stages make redid, each with eight layout threads. Each section names its targets and
the build folder that they ran in.

1 First Stamps on Release 1.5.1's Build
---------------------------------------

Release 1.5.1's build folder was made with the top's stages on dates, so it held no top stage stamps. A clone
with the new rules (``tools/top.mk`` as in commit ``1949881``) was laid over it, and ``make top-gds`` of each product wrote the stamps and laid each top out
again from its floorplan, with the top's synthesis (whose stamp now holds the lane's slow view). Each final DEF
came out equal to its released checksum: ``18e12143…``, ``c5821e9b…`` and ``47773359…``. A second
``make top-gds`` of each product ran no stage. After ``touch`` of every tracked file a third ran no layout stage
either; the grade and the derivative copied their changed sources again, which follow dates.

2 A Changed Input of the Clock Tree Stage
-----------------------------------------

In the same build folder, on commit ``a14034b``, a scratch commit set the top's clock buffers 2% closer in ``flow/buc/cts.tcl``, an
input of the top's clock tree stage and of no other. The commit was not landed. ``make top-gds`` of each product
then redid the stages listed below, and no stage from the floorplan to placement.

=============== =============================================================== ===================
Product         Stages redone, in order                                         Final DEF
=============== =============================================================== ===================
release 1.3     clock tree, global route, route, final, GDS, picture, drop      ``ffeec48a…``
1100 MHz grade  clock tree, global route, route, timing ECO, final, GDS,        ``a30dd64d…``
                picture, drop
``buc6``        clock tree, global route, route, final, GDS, picture, drop      ``802a0b8c…``
=============== =============================================================== ===================

The input was then restored (``git reset`` to the commit of the new rules). ``make top-gds`` of each product redid
the same stages again and no earlier one, and ``make check-released-defs`` then found all six final DEFs equal to
``release.sha256``. The times of these runs are not comparable, since release 1.5.2's release run and CI ran beside
them.

A second scratch commit edited one comment line of the same script. ``make top-gds`` of release 1.3 redid the
clock tree stage alone (32 s), since it wrote a database equal to the one before, byte for byte, and the global
route stage's stamp was unchanged. Restoring the line redid the clock tree stage alone again (39 s).

3 A Fresh Checkout over a Whole Build Folder
--------------------------------------------

Release 1.5.2's release run left a whole build folder of the three products (``runs/release_1_5_2.rst``). A copy
of it, with its files' dates kept, took a fresh clone of the release commit ``a14034b``, and every tracked file
was touched. The newest file of the build folder was dated 11:29:50 and the oldest tracked file 11:31:06. Then
``make signoff`` ran for each product, without ``--release``: the derivative and the grade side by side, and
release 1.3 once the derivative's had ended, since the derivative's whole run reads release 1.3's lane run.

======================== ====== =========== =============================================================
Product                  Exit   Time        Steps
======================== ====== =========== =============================================================
``DERIVATIVE=buc6``      0      67 min      17 steps and its whole run passed
``GRADE=1100``           0      96 min      18 steps passed, both whole runs among them
release 1.3              0      78 min      20 steps passed, both whole runs among them
======================== ====== =========== =============================================================

No stamp changed, and no layout stage ran, lane or top, in any product. The commands that the three logs show
are counted below. They are the source copies, which follow dates, the hand-off SDC files and the hand-off checks'
timing sessions, the spares check's fault run, and, for release 1.3, the delivered lane's picture and its
change-cone report, which follow dates too. The checks whose commands make does not print (scan, reset, BIST, cell mix, spares, decap, flat timing) ran
as steps, as they do in every ``make signoff``. Every level gave SIGNOFF PASS with the same counts as the release
run, and afterwards ``make check-released-defs`` passed on all six DEFs. Every stage database kept the date that
the release run gave it.

.. code-block:: text

   DERIVATIVE=buc6 make signoff      GRADE=1100 make signoff           make signoff (release 1.3)
   26 check_handoff_sdc.tcl          26 check_handoff_sdc.tcl          26 check_handoff_sdc.tcl
   12 write_handoff_sdc.tcl          12 write_handoff_sdc.tcl          12 write_handoff_sdc.tcl
   12 port_timing.tcl                12 port_timing.tcl                12 port_timing.tcl
    2 read_database.tcl               2 read_database.tcl               2 read_database.tcl
    1 source copy build/eco/src       1 source copy build/eco/src       1 drop_spare_cluster.tcl
    1 source copy build/buc6_src      1 drop_spare_cluster.tcl          1 eco_picture.tcl
                                                                       1 eco_cone.py
   stamps changed: none              stamps changed: none              stamps changed: none


4 Not Covered
-------------

The copies of the changed sources (``build/eco/src`` and ``build/buc6_src``), the hand-off SDC files, the
delivered lane's picture and change-cone report, and the project's checks still follow their inputs by date. In a fresh checkout over a full build folder they are made
again, which takes minutes and lays out no stage. The stamps hold no checksum of the layout tool itself, so a new
version of a tool with the same command redoes nothing; *Amherstia-BUC Tools*, section 1, gives the versions that were run.
