Placement p2 and p3: setup repair after global placement
=========================================================

The first placement of the real netlist with pins spread in bit order missed setup in the
functional, capture and BIST modes. Eleven endpoints failed, all but one in the drain's step
counter, whose increment waits for the step state decode before its carry chain starts.

::

  u_drain.steps[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1037.37 1146.05 -108.69 (VIOLATED)
  u_drain.steps[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1037.73 1134.39  -96.66 (VIOLATED)
  u_drain.step_state[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1043.40 1087.86 -44.46 (VIOLATED)

Synthesis had built the counter's carry as a chain because its estimate of the layout left room.
A setup repair pass after detailed placement now follows global placement. It met every mode,
but it also gave each tied scan input a tie cell of its own (38,295 of them), because one tie cell
per register word drove up to 512 pins. Run p4 keeps repair off those nets, which stitching
replaces.

==========  =========  =========  ========  ============
run         WNS func   TNS func   cells     tie cells
==========  =========  =========  ========  ============
p2          -108.7 ps  -550.4 ps  245,106   949
p3          +71.7 ps   0          245,848   39,245
p4          +51.5 ps   0          206,588   949
==========  =========  =========  ========  ============

Slack is from placement estimates with ideal clocks at the slow corner, with 5% derates and
setup uncertainty. Hold is not timed before the clock tree. The counter should still start its
increment from registers (an enable in place of an added bit), since repair has no margin to spare
once the tree and routing are in.
