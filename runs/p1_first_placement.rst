Placement p1: first placement of the real netlist
=================================================

The first lint-clean RTL gave 175,233 cells and 39,291 registers in synthesis, three and a half
times the planned cell count, so the outline grew to 352.5 x 234.1 um. Placement reported 56%
utilization and -6.8 ps of setup slack in the functional mode, but the timing of the saved
placement in a session of its own read -106.4 ps on the same database.

The second session had no routing layers set, and the estimates of the wires then differ. The
layer settings now sit with the wire values that every session sources, so placement and the
mode timing agree (p2 reads -108.7 ps in both).

The same timing also found:

- The first stages of both reset synchronizers listed as unconstrained endpoints. They are bounded
  by the set_max_delay on their port, which the check now accepts, and nothing else.
- A shift-mode path from ``s_axi_aresetn`` through the reset bypass to ``s_axi_bresp`` at -343.2 ps,
  input and output delay each half the period. The RTL has since gated these outputs, and p2 met
  shift mode with 2,959 ps to spare.
- Utilization 55.69% against 54%, so the growth allowance of the outline was raised (see p5).
- Egress pins bunched near the staging macros and south pins near the south-east corner. Pins are
  now spread in bit order over their edges: ingress over the west edge, egress over the east edge
  below the bank row, AXI west of ``clk`` and ``rst_n`` at the centre of the south edge, TAP and scan
  east of them.
