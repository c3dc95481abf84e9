Placed-design gate
==================

``make place`` ends with ``flow/checks.tcl`` in the full, reduced and shift modes.
It fails the flow on an endpoint that no constraint reaches, on a constraint that names
an object that does not exist, on a macro that is not fixed, lies outside the core,
stands in another orientation than R0 or MY, or overlaps another, and on an unconnected
supply pin or a grid that is not in one piece. The synchronizer inputs from rst_n,
presetn and rate_sel are bounded by set_max_delay alone, which check_setup still lists
as unconstrained, so they are left out of the count.

On the second placement (``place_second`` in the runs table) every mode passed with no
other unconstrained endpoint, 18 macros and both grids connected.

Seen to fail
------------

Each bad input was made by hand on a copy and removed after the run.

========================================================  =======================================================
Bad input                                                 What the gate printed
========================================================  =======================================================
full.sdc with net_data left out of the input delays       256 unconstrained endpoints (u_net_port.data_out[*]),
                                                          exit 1
full.sdc with a false path to a pin that does not exist   ``STA-0363 pin 'u_nothing_here/D' not found``, exit 1
placed database with one macro moved onto another,        macro not fixed, orientation R90, two overlaps,
turned R90 and unfixed, and one cell's VDD disconnected   ``supply pin _41094_/VDD is unconnected``, exit 1
========================================================  =======================================================
