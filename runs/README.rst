==============================
kiruna-ceq equalizer: runs
==============================

1 Runs table
============

Every flow run that decided something is listed below, newest last. Slack is
at the slow corner (1.08 V, 125 C) with 5% derate and 0.26 ns setup
uncertainty, and hold at the slow and fast corners with 0.05 ns. Before the
clock tree the clocks are ideal, so hold figures there only show where repair
will work. Area is the standard-cell area of the netlist at that stage, without
the 598,136 um2 of macros.

=====  ==========  =========  =============  ========  =========  =============  ========  =====  ===========  ========
Run    Commit      Stage      Cells          WNS (ns)  TNS (ns)   Hold (ns)      Overflow  DRC    Area (um2)   Record
=====  ==========  =========  =============  ========  =========  =============  ========  =====  ===========  ========
r01    ce4b7b3     synthesis  57,473         +0.20 *   n/a        n/a            n/a       n/a    845,607      r01
r02    ce4b7b3     placement  see r02        -5.122    -83.03     -0.715/-0.297  0.099     n/a    see r02      r02
=====  ==========  =========  =============  ========  =========  =============  ========  =====  ===========  ========

\* synthesis's own estimate of the layout, before scan and repair.

2 Records
=========

* r01: first synthesis of the whole block (r01_first_synthesis.rst)
* r02: first placement of the whole block (r02_first_placement.rst)
