Hand-off views against the layout
=================================

``make views`` and ``make check-views`` ran on a copy of the clean build of
commit ``99172e7`` (its ``final.odb`` and ``final.gds``), with the view and
check scripts of this branch, on 4 threads while a sign-off run of that
build shared the machine. The flow stages were not run again (``make -o
build/pimc/final.odb -o build/pimc/final.gds``).

The output load in the timing models
------------------------------------

The first ``make check-views`` failed at every corner on the output and
combinational arcs, 184 of the 908 arcs compared, while every setup, hold
and clock tree arc agreed to 0.0001 ps::

    problem the Liberty pimc_slow gives the delay rst_n to s_axis_dl0_tready (fall) as 190.05 ps, the layout's timing as 170.75 ps (tolerance 1 ps), and 183 more arcs
    problem the Liberty pimc_typical gives the delay rst_n to s_axis_dl0_tready (fall) as 151.09 ps, the layout's timing as 136.89 ps (tolerance 1 ps), and 183 more arcs
    problem the Liberty pimc_fast gives the delay rst_n to s_axis_dl0_tready (fall) as 128.75 ps, the layout's timing as 117.73 ps (tolerance 1 ps), and 183 more arcs

Each model table reached the block's own timing only when extrapolated to
a load of about -9 fF (-8.4 to -9.5 fF on the arcs examined at SS and FF),
so the model had timed the outputs with nearly the constraints' 10 fF still
on them. ``write_timing_model`` sets the port loads aside before it times
the block, but in the views session, which reads the constraints after the
parasitics, the outputs were still timed with them. The chip would have
added its own load on top. The models are now written from constraints
without ``set_load`` as well as without ``set_driving_cell`` (the Makefile's
``pimc_model.sdc``), and ``flow/views.tcl`` refuses constraints that set a
load. It was seen to refuse the old ``pimc_model.sdc``::

    Error: views.tcl, 302 views: build/pimc/pimc_model.sdc sets an output load

=====================  ====================  ====================
worst difference       before                after
=====================  ====================  ====================
SS                     36.34 ps (184 arcs)   0.0001 ps
TT                     22.77 ps (184 arcs)   0.0001 ps
FF                     15.72 ps (184 arcs)   0.0001 ps
clock-to-output, SS    565.33 ps             531.96 ps
=====================  ====================  ====================

The last row is the largest clock-to-output at the first load index
(1.44 fF) of the slow model.

Result
------

With the fix, on the views of commit ``d9b5bcd``::

    lef_pins_off_database 0
    lef_pins_off_gds 0
    gds_clearance_metal_pieces 279
    netlist_instances 114549
    database_instances 114549
    netlist_connections_off_database 0
    liberty_worst_difference_ps_pimc_slow 0.0001
    liberty_worst_difference_ps_pimc_typical -0.0001
    liberty_worst_difference_ps_pimc_fast -0.0001
    manifest_commit d9b5bcd3be8d122cdcc3be61e96aff9a4e0712d4
    PASS check_views

The 279 pieces of metal in the pins' clearances are the pins with their
wires, each touching its pin. The netlist leaves out 496,292 taps and fill
cells, as the database lists them. ``make check-views-fails`` refused each
of its four broken views for its own fault::

    FAIL check_views: the LEF lacks s_axis_ul_tvalid
    FAIL check_views: the LEF puts s_axis_ul_tdata[0] on M4 (0 75.072 0.084 75.096), the database on M4 (0 75.024 0.084 75.048) um (and 1 more)
    FAIL check_views: the netlist lacks instance u_basis/a_i[0]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) of the database
    FAIL check_views: the Liberty pimc_typical gives clock-to-output clk to m_axis_ul_tdata[0] (rise) as 304.26 ps, the layout's timing as 276.60 ps (tolerance 1 ps)

The second problem of the moved pin is the same pin against the GDS.

============================  ========
command                       time
============================  ========
``make views``, all views     7.9 min
``make check-views``          5.3 min
``make check-views-fails``    0.8 min
============================  ========

``make check-views`` spends about 1.5 minutes in each corner's timing
session and 13 seconds in ``check_views.py``. ``make views`` took 8.6
minutes in the first run.

Not checked
-----------

The transition tables of the models are not compared, nor the supply pins
against the GDS beyond their layer. The SPEF is checked for its design, its
ports and its net count only, and the shift SDC for its clocks and its
``scan_en`` value. The views of later commits of the main line were not
built.
