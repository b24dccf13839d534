Register clock gate clones at ICGx2 against ICGx5
=================================================

The memory clock gates of ``b05e6c2`` made every clone an ICGx5, those
that clock registers too, because the clone master is shared. The share of
the register clones in that tree's result had not been measured apart.

One trial measured it. ``flow/cts.tcl`` of ``99172e7`` ran on the placed
database of the clean build of that commit, with one line changed: the
register clones (``split_gate``) were made from the ICGx2 master, and the
memory clones stayed ICGx5. The trial ran outside the repository on 4
threads; the clock tree stage has given the same database at 8 and 10
threads. The change is not committed, since the routed layout of
``99172e7`` was already in its sign-off run.

Results
-------

SS and FF on placement parasitics, after the tree's setup and hold repair,
as ``flow/cts.tcl`` reports them (``tree repaired``)::

    committed  clk slow: 9709 sinks, insertion min 265.1 mean 301.9 max 322.7 ps, skew 57.5 ps
    trial      clk slow: 9709 sinks, insertion min 272.3 mean 295.4 max 318.5 ps, skew 46.2 ps

==============================  ====================  ====================
figure                          ICGx5 (committed)     ICGx2 (trial)
==============================  ====================  ====================
``clk`` skew, SS / FF           57.5 / 45.5 ps        46.2 / 40.1 ps
``clk`` latest sink, SS         322.7 ps              318.5 ps
``clk`` mean insertion, SS      301.9 ps              295.4 ps
memory clock pins, SS           up to 298.9 ps        272.7 to 294.5 ps
``aclk`` mean insertion, SS     315.7 ps              295.2 ps
setup, SS                       +27.3 ps              +29.2 ps
hold, worst of SS and FF        +8.6 ps               +8.4 ps
hold buffers                    2,256                 2,108
cell area                       18,069 um2            18,032 um2
==============================  ====================  ====================

The ICGx5 register clones cost 11.3 ps of skew at SS and 148 hold buffers.
Their larger clock input loads the gate tree above them, which raises the
insertion of every gate below a shared net, while the leaf nets that they
drive were already short. The stronger gate is needed only where one clone
drives one memory clock pin.

The trial was not routed, so its effect on the routed and extracted setup
and hold is not known. It accounts for 148 of the 982 hold buffers that the
memory clones added; the rest is not traced.
