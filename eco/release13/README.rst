Release 1.3 ECO
===============

Release 1.3 added status word 3 bit 30 (history full) as a functional ECO on release 1.2's routed database. The
RTL, model and testbench now contain the change, and the block is laid out from them, so these files are no
longer part of the build or of CI. They ran at commit cc1b114, where they lay at these paths:

========================================  ==================================================
File here                                 Path at cc1b114
========================================  ==================================================
eco1.mk                                   mk/eco1.mk
rtl.patch, model.patch, tb.patch          eco/
octant_concentrator_eco1.toml             signoff/
eco_cone.tcl                              flow/scripts/
eco_functional.tcl                        flow/scripts/
eco_route_held.tcl                        flow/scripts/
eco_timing.tcl                            flow/scripts/
========================================  ==================================================

At that commit ``make eco1`` builds the ECO's database on release 1.2's, and
``signoff run signoff/octant_concentrator_eco1.toml`` judges it. eco_timing.tcl is run by hand on a database
(``ODB=... SRAM_VIEWS=build/platform MODE_SDC=constraints/func.sdc OUT=... openroad eco_timing.tcl``); it
extracts the wiring at ss and ff and lists the worst slack and the antenna, slew and load faults.
