Equivalence e1: placed netlist against the RTL
==============================================

The placed netlist of the run after p5 (same scripts, RTL of 18:00) was proved equal to the RTL.
The reference is the RTL without ``scan_out``, the candidate is the placed netlist with
``scan_out`` made an inner wire, ``scan_en`` is held at 0, and registers are matched freely in the
replace mode, since synthesis keeps their names but repair resizes and buffers around them.

The check found no difference and its certificate was accepted, for the replace mode with free
registers, ``scan_en`` held at 0, the control rule off, tap cells ignored and the ten macros
compared at their pins. Its closing lines are kept with the tool settings.

The 11,588 dropped instances are the tap cells. With three clocks the control rule is off, so
glitches on clocks and resets are not looked for, and the crossings are left to sign-off. The
scan inputs are still tied low, so the scan path itself is not compared; once the chains are
stitched the same job holds ``scan_en`` at 0 and drops the chain outputs. The check took about
two minutes on four threads, after synthesis and placement.
