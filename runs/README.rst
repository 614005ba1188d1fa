Runs
====

Each run that decided something has its own record in this folder.
The table gives the furthest stage that each run reached and its figures there.
Setup and hold are the worst slack over both corners, with the scan enable free in the flow's own stages, and over both modes, each with its own case analysis, from the final stage on.
Timing up to global route uses estimated parasitics, and from the final stage on extracted ones.
Utilization counts the standard cells without fill and the six macros against the core.

==============================  ===================  ==========  ==========  ==========  ========  =====  ===========
Record                          Stage reached        Setup (ns)  TNS (ns)    Hold (ns)   Overflow  DRC    Utilization
==============================  ===================  ==========  ==========  ==========  ========  =====  ===========
synthesis_trial                 synthesis            1.86        0           n/a         n/a       n/a    54.0%
placement_channel_blockages     detailed placement   n/a         n/a         n/a         n/a       n/a    n/a
placement_grid_channels         power grid           n/a         n/a         n/a         n/a       n/a    n/a
placement_grid_drop             placement            n/a         n/a         n/a         34        n/a    n/a
placement_first                 placement            -2.444      -13.567     -0.507      34        n/a    59%
clock_tree                      clock tree           0.370       0           0.055       n/a       n/a    62%
global_route_channel            global route         0.002       0           0.017       0         n/a    62%
route_extracted, first          final                -1.001      -8.219      -0.021      0         0      61.8%
route_extracted, second         views                0.536       0           0.019       0         0      61.9%
route_extracted, third          views                0.509       0           0.014       0         0      62.0%
route_extracted, fourth         detailed routing     n/a         n/a         n/a         0         0      n/a
route_extracted, fourth again   views                0.509       0           0.014       0         0      62.0%
signoff_whole, third layout     sign-off             0.536       0           0.020       0         0      61.9%
signoff_whole, commit aae3afc   sign-off             0.187       0           0.060       0         n/a    62.0%
signoff_whole, with the ECO     sign-off             0.187       0           0.041       0         0      62.0%
clock_tree_power                clock tree           0.179       0           0.056       n/a       n/a    n/a
signoff_whole, commit 58b5971   sign-off             0.440       0           0.056       0         34183  61.8%
signoff_whole, commit e8d0196   sign-off             0.440       0           0.056       0         0      61.8%
clock_tree_skew, trim           views                0.432       0           0.043       0         0      61.8%
clock_tree_skew, ECO            views                0.432       0           0.061       0         0      61.8%
signoff_whole, release 1.0      sign-off             0.432       0           0.061       0         0      61.8%
eco_holdoff, first              sign-off             0.434       0           0.062       0         0      61.9%
eco_holdoff, second             sign-off             0.442       0           0.062       0         n/a    61.9%
eco_holdoff, third              sign-off             0.441       0           0.060       0         0      61.9%
eco_holdoff, fourth             sign-off             0.426       0           0.061       0         n/a    61.9%
eco_holdoff, fifth              views                0.419       0           0.057       0         n/a    61.9%
eco_holdoff, final              sign-off             0.476       0           0.059       0         0      61.9%
signoff_whole, release 1.1      sign-off             0.476       0           0.061       0         0      61.9%
spares, first layout            check round          0.474       0           0.062       0         n/a    62.9%
spares, second layout           sign-off             0.474       0           0.061       0         0      62.9%
signoff_whole, release 1.2      sign-off             0.474       0           0.061       0         0      62.9%
park_clip, first routes         metal-only route     n/a         n/a         n/a         n/a       13     62.9%
park_clip, patches not held     sign-off             0.468       0           0.058       n/a       13     62.9%
park_clip, final                sign-off             0.468       0           0.058       n/a       0      62.9%
compact_placement               placement            0.218       0           -0.517      n/a       n/a    69.7%
compact_global_route, first     global route         0.032       0           0.031       0         n/a    n/a
compact_global_route, second    global route         -0.115      -0.312      0.041       0         n/a    n/a
compact_route, first            ECO, stopped         n/a         n/a         n/a         0         0      n/a
compact_route, second           repair after route   n/a         n/a         n/a         0         0      n/a
compact_route, locked           repair after route   n/a         n/a         n/a         0         0      n/a
compact_clock, first ECO        final                -0.733      -24.596     0.062       0         0      73.3%
compact_clock, setup repair     final                -0.038      -0.092      0.059       0         0      73.3%
release_1_4, second ECO         final                0.263       0           0.061       0         19     62.0%
release_1_4, third ECO          sign-off             0.510       0           0.061       0         9      62.0%
release_1_4, release 2.0        repair after route   -1.787      -24.054     -0.159      0         0      n/a
release_1_4, fourth layout      sign-off             0.338       0           0.062       0         0      62.0%
release_1_4, release 2.0 again  spares check round   0.184       0           0.063       0         0      n/a
release_1_5, layout             sign-off             0.406       0           0.019       0         0      61.6%
release_1_5, release 2.0        global route, stop   n/a         n/a         n/a         n/a       n/a    n/a
==============================  ===================  ==========  ==========  ==========  ========  =====  ===========

The synthesis trial timed the netlist with ideal clocks and no wires, and its utilization is the floorplan's target.
The two placement runs that stopped early used an interim netlist.
In the first placement run the setup miss was on the scan ports, whose functional budget was later reduced.
The global-route overflow of 77 in its record was cleared by the layer adjustment given there.
The first try of the fourth routing run stopped when ``insert_buffer`` crashed in the repair after routing.
The DRC count of the run of commit 58b5971 is almost all minimum-area markers, from router patches that the ECO's in-session extraction dropped.
The ECO layouts start from the final database of release 1.0 and route only the nets that they touch, so their overflow is that of release 1.0.
Their setup and hold are those of the flow's final reports, and their DRC counts are sign-off's where its run reached ``drc``.
The sign-off runs of the second and fourth ECO layouts were stopped once their failures were known.
The spares layouts start from the final database of release 1.1. The first broke the antenna rule on one net, which the check round does not judge, and was not signed off.
The release 1.3 layouts route only their changed nets with every other net held, so they have no global-route overflow of their own. The DRC column of their routes is the router's count in the held route, the worst of the rounds, and of the second layout sign-off's ``routing`` count, which found what the held route had missed.
The release 2.0 runs are a new layout in the smaller outline, so their utilization counts against its core; the placement's figure is ``check_floorplan``'s placed utilization, and its hold miss is the macro inputs before the hold repair. The first global route ran on a floorplan whose scan output pins the placer had ordered differently from release 1.0; the layout was built again with release 1.0's pin order.
The release 2.0 routed layouts are judged by their clock tree, which missed skew at the slow corner on both (0.884 ns on the first, 1.384 ns on the second and 1.158 ns on the second with the tree's cells locked, after the repair after routing), so their setup and hold after the repair were not tabled.
The fourth release 1.4 layout's figures are sign-off's; release 2.0's second run on the mended RTL is tabled by the final report of its base layout with the shift round, and stopped at the spares' check round.
The release 1.5 layout's figures are sign-off's; release 2.0's run on release 1.5's RTL was stopped in the incremental global route after the stage's hold repair, so it has no figures of its own.
The release 2.0 layouts with the calibrated clock wire estimate (``compact_clock``) met the tree's limits after the ECO; their final figures are the flow's final reports on the base layout before the spares, their TNS the sum over both modes, and their DRC the router's count, since sign-off has not run on them.
