run,rtl,echo_taps,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
trial6,16e935e,6,synthesis,45589,683189,,,,,,trial_synthesis.rst
trial8,16e935e,8,synthesis,47445,720962,,,,,,trial_synthesis.rst
trial10,16e935e,10,synthesis,52736,792647,,,,,,trial_synthesis.rst
place8,16e935e,8,detailed placement,50594,845610,0.601,0.000,-0.44,0.0985,,first_placement.rst
ci-head,1f97933,8,detailed placement,,,0.407,0.000,-0.43,,,(CI run from a clean clone; 46640 cells synthesized)
