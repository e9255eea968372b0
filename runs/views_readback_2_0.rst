Views read-back of release 2.0: the cause of the failure
========================================================

The release 2.0 run at ff37991 (runs/release_2_0.rst) failed the project's
``views-readback`` check on 217 clock-to-output arcs (145 at SS, 72 at FF)
of 46 core-clock outputs, the model up to 24.48 ps (SS) and 12.4 ps (FF)
later than flat timing. This record gives the probes that found the cause, the fix of the
check (b15acf1) and the check's result on the unchanged release 2.0 views.
Every session below read the release 2.0 build of that run (final DEF md5
7ea9c4bb, views in build/gated/views) with the layout tool at SS.

Derates: not the cause
----------------------

The earlier probe had found the model arc of ``spill_data[14]`` rise
(509.54 ps) equal to flat timing with the SDC's 5% late derate (509.31 ps).
Three SS models were written from the same database, SPEF and model SDC:
as ``flow/views.tcl`` writes it (a report_checks first), without the
report_checks, and with every derate set to 1.0 first. The first two are
the same file but for the library name. With the derates at 1.0 the input
setup and hold checks move by up to 37.6 ps, but every clock-to-output table
is unchanged. The output arcs therefore carry no derate, and the match with
the derated figure was a coincidence.

The load at which the arc is read
---------------------------------

The model's arc to ``spill_data[14]`` is a table over clock slew and total
output net capacitance. Its pin capacitance is 8.4274 fF: the block's own
wire from the output buffer to the pin, which the model writer counts as the
load of the port (its set_load is set aside while it writes). The flat
session measured the port's net capacitance as 13.4274 fF: that wire and the
SDC's 5 fF of set_load. The check (scripts/liberty_arcs.py) read the model
at the flat net load plus the model pin's capacitance, 21.85 fF, so it
counted the block's wire twice. At 0 ps clock slew the max rise table gives::

    load 21.85 fF (the check before b15acf1)   509.52 ps   flat 485.06 ps
    load 13.43 fF (the flat net load)          484.99 ps   flat 485.06 ps

A top's timer reads the model at the second point. The SS model was linked
under the check's wrapper in a fresh session, with the clock propagated and
5 fF of set_load on the wrapper's port: ``report_net`` gave 13.43 fF of pin
capacitance on the net (the model pin's 8.43 and the port's 5.00), and
``report_checks`` gave the arc as 484.98 ps (max, rise) and 454.28 ps (min,
fall; flat 454.47).

Release 2.0's outputs carry more wire inside the block than release 1.2's:
the largest model pin capacitance of an output is 8.43 fF in 2.0
(``spill_data[14]``; 4.14 fF on ``resp_data[0]``) and 0.66 fF in 1.2
(``resp_data[26]``), so the double count showed only in 2.0.

The fix
-------

b15acf1 reads each output arc at the flat net load of its port, as the
Marimba-STC plan, section Model tolerance, states, and makes a model pin
capacitance above the flat net load a fault. The broken case now also
shifts the rising clock-to-output tables of ``spill_data[3]`` by 30 ps in
the SS model, and must fail on them.

On the release 2.0 views of ff37991's run, with b15acf1
(``make views-readback views-readback-broken`` with that build folder and a
new checks folder)::

    SS 796 arcs of 217 ports, 0 faults, not compared: reg_rst_n rst_n
    FF 796 arcs of 217 ports, 0 faults, not compared: reg_rst_n rst_n
    CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
    SS spill_data[3] max rise: model 487.41 ps, flat 457.04 ps, +30.37 ps beyond 2.0 ps
    CHECK views-readback-broken FAIL 4 faults, first: spef SS: unannotated nets with a load 1 {resp_valid (unannotated, 1 loads)}
    views-readback fails on the lost net, the shifted setup and the shifted output arc, as it must

The largest differences were +1.03 ps (``resp_data[33]`` max rise, SS) on
the outputs and +0.68 ps (``reg_addr[13]`` setup, SS) on the inputs. The
release run of the release 2.0 commit repeats the check from a clean
checkout (runs/release_2_0.rst).

The release 1.0, 1.1 and 1.2 views of the release 2.0 run at 64ad101
(build/flow, build/eco/flow and build/eco2/flow, whose final DEFs are the
released ones) were read back with the mended check after that run
(``make views-readback`` with each build folder and a new checks folder,
at 17596aa): each passed all 21 items, with the largest difference
+0.72 ps (``reg_addr[14]`` setup, SS) in each, where their release runs
had reported up to 1.83 ps with the earlier reading::

    1.2  CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
    1.1  CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
    1.0  CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
