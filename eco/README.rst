.. ======================================================================
.. README.rst    Functional ECO of release 1.1, kept as run
.. ======================================================================

============================
Release 1.1: the slice's ECO
============================

This folder holds the functional ECO that made release 1.1 from the
routed slice of release 1.0.  Its files are listed below.

===============================  ===============================================
File                             Content
===============================  ===============================================
``eco.mk``                       make fragment: patched copy of the RTL, its
                                 synthesis, the ECO stage, views, hand-off and
                                 own checks of release 1.1
``pf_slice-eco1.rtl.patch``      the RTL change of release 1.1
``pf_slice-eco1.bench.patch``    the testbench change that goes with it
``netlist_patch.py``             the gates that the routed database lacks
``pf_slice-eco1.tcl``            the ECO stage on the routed 1.0 slice
``pf_slice-eco1.toml``           sign-off of the ECO slice
``pf_top-eco1.toml``             sign-off of the 1.0 top with the ECO slice
===============================  ===============================================

These files run at commit ``c73b9cc``, where the Makefile includes
``eco.mk``, ``rtl/`` and ``tb/`` hold the RTL and testbench of release
1.0 that the patches apply to, and both sign-off configurations stand in
``signoff/``.  From commit ``03ba38c`` on, ``rtl/`` and ``tb/`` already
contain both patches, so that they no longer apply, and neither the build
nor CI includes the fragment or names the configurations.  The design
descriptions that the configurations name stay in ``designs/``.  The
release run of that commit is recorded in *Release 1.1: sign-off of
commit c73b9cc*.
