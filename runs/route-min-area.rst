.. ----------------------------------------------------------------------------
.. route-min-area.rst    Minimum-area patches lost in extraction
.. ----------------------------------------------------------------------------

=================================================
Run route-min-area: met3 minimum-area violations
=================================================

Run signoff-first found 1,216 met3 minimum-area violations (m3.6, 0.24 um2)
in the sign-off routing check and the same count in the kit's DRC deck,
while the detailed router had ended with none. The first listed were on
clock gate copy nets, but signal nets had them too:

::

    Min Area/met3: clock_gate_copy_13_net at 166.877 486.540 um
    violation type: Min Area
        srcs: net:net39655
        bbox = (24.1900, 863.7750) - (24.7750, 864.1050) on Layer met3

Each is a short met3 piece between a via2 and a via3 of a stacked via, 0.585
by 0.33 um. The router's own check, run by drt::check_drc over the box 0 to
300 um by 450 to 900 um of the routed database 8_route.odb, found no
minimum-area violation there (15 li1 spacing and NS markers only), and the
same check on the final database found 4,035. So the router had mended
them, and a later stage lost the mends.

The DEF written from 8_route.odb holds the router's patch on that net, and
the DEF of the final database does not:

::

    8_route.def   NEW met3 ( 24610 863940 ) RECT ( 0 -150 390 150 )  ;
    9_final.def   NEW met2 ( 24610 863770 ) ( * 863940 ) M2M3_PR ( 24380 * ) M3M4_PR ...

The final stage ran OpenRCX before it wrote the database. Reading
8_route.odb, extracting with the max rules and writing a DEF in a scratch
session brought the count of RECT patches from 6,776 to 232, the same as in
9_final.def: extraction rewrites every net's wire and drops the patches.

Fix: final.tcl writes the database, DEF, netlists, SDC and abstract before it
extracts, and the SPEF comes from the extraction that follows. Any stage that
writes a database must not extract in the same session beforehand. On the
final database of run signoff-pass4, written so, the sign-off routing check
passes with no minimum-area violation.
