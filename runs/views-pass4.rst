.. ----------------------------------------------------------------------------
.. views-pass4.rst    Hand-off views of the pass4 database
.. ----------------------------------------------------------------------------

==================================================
Run views-pass4: hand-off views of signoff-pass4
==================================================

Run views-pass4 wrote the hand-off views with `make views` from the routed
database of run signoff-pass4, in a build folder that links that run's final
outputs. The folder's stamps predate the ECO stage, so the stamp chain would
have rebuilt the flow from synthesis. make was therefore told to take the
database as built (`-o` on 9_final.odb), and the chain only hashed its
inputs. Five OpenROAD sessions on three threads took 3 min 25 s: the
abstract (12 s), the typical extraction with the nominal rules (37 s), and
one timing model for each corner (about a minute each). `make views-commit`
copied the abstract and the three models into views/.

`make check-views` timed the database again at each corner, in a session of
its own with that corner's Liberty and SPEF (about 100 s each), and compared
618 arcs per corner. These are the setup and hold constraints of the 105
timed inputs and the clock-to-output delays of the 99 outputs in the record,
tag and AHB groups. The check's closing lines:

::

    corner ff: build/views4/handoff/tpk_ff_n40C_1v95.lib
      AHB      output     68   0.13 ps      1.1%  hrdata[5] delay rise from hclk rise
      not judged: derates add up to 84 ps (hold), 98 ps (output), 147 ps (setup)
    PASS check-views: 1854 arcs at 3 corners within 1% or 0.5 ps

The worst difference between model and database in each corner and pin
group is given below in ps.

======  ======  ====  =====  =====  ===============
Corner  Group   Arcs  Setup  Hold   Clock-to-output
======  ======  ====  =====  =====  ===============
ss      AHB     288   0.01   0.00   0.34
ss      record  134   0.01   0.00   0.14
ss      tag     196   0.00   0.01   none
tt      AHB     288   0.00   0.00   0.20
tt      record  134   0.00   0.00   0.10
tt      tag     196   0.01   0.01   none
ff      AHB     288   0.00   0.00   0.13
ff      record  134   0.00   0.00   0.07
ff      tag     196   0.00   0.01   none
======  ======  ====  =====  =====  ===============

`make check-views-bad` saw each of five bad inputs rejected: the fast model
read as the slow one (617 of 618 arcs differ), the hwdata[3] setup arc
moved to the falling clock edge, a line that is no Liberty, a missing model,
and an abstract with its VPWR pins on met4.

The check judges the models against the database's figures without the
SDC's derates, because write_timing_model leaves set_timing_derate out. The
derates that the models therefore lack are listed below in ps, with the
growth of the clock-to-output tables when they are read at the SDC's load.

======  =====  ====  ===============  ==================
Corner  Setup  Hold  Clock-to-output  Load in the tables
======  =====  ====  ===============  ==================
ss      432    226   266              154
tt      227    126   147              95
ff      147    84    98               71
======  =====  ====  ===============  ==================

Open points:

- The views are nominal. A chip timed with them misses up to 432 ps of the
  block's setup requirement and 226 ps of its hold requirement at ss (84 ps
  of hold at ff), and a cell derate at the chip does not reach setup and
  hold arcs. The 10% derate of the SRAM paths is lost the same way.
- OpenSTA leaves the arrival at a routed output port unchanged for the
  SDC's 0.02 and 0.05 pF loads (0.00 ps at every corner), so the block's own
  clock-to-output figures leave the load out. The model tables are judged at
  each pin's own capacitance for that reason. Read at the chip with its
  load, they add up to 154 ps at ss.
- The clock ports are read without a driving cell. The SDC's clkbuf_8 had
  added 124 ps to the core_clk insertion at rec_data[40]_reg at ss and 43 ps
  at ff. Every arc assumes an ideal edge at the clock pin, so the chip's own
  clock slew there is not in the views.
- Not checked: the clock insertion arcs of the clock pins, the setup arcs
  that the resets' maximum delays give tdc_rst_n, core_rst_n and hresetn,
  and the scan pins. The func model carries core_clk arcs on scan_out
  although the SDC declares those paths false. htrans[0] has no arc and
  zero antenna areas, since it reaches no cell.
- The antenna areas were counted by script and not read back by a
  chip-level antenna check. The abstract obstructs every layer over the
  whole block, met5 included.
- The [[rebuilt]] entries name build/flow/handoff, which does not exist
  until build/flow is rebuilt with the ECO stage. `signoff run --only
  rebuilt` fails on the missing built abstract until then.
- The mode SDCs source /opt/signoff/sdc.tcl by its full path. That file is
  not in the views folder.
