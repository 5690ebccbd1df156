Early sign-off s1: constraints on the placed design
===================================================

The sign-off command's early run judged the four modes' constraints on placement p6. Its first
run failed two checks. In shift mode the core reset had an input delay of half the period, which
no port budget of the specification gives it. The exceptions check also named five exceptions that
matched no path, but their line numbers were those of the constraints before their reasons were
reworded while the run went on, since each mode reads the files afresh; the same run's functional
audit showed every exception at its new line covering paths.

In shift mode both domain resets now take the same bound as in the functional and BIST modes: a
set_max_delay of one period from the port with the hold check dropped. The second run, on the
unchanged files and placement p7, passed both checks.

=========  =========================  ===========================  ===========
check      first run                  second run                   items
=========  =========================  ===========================  ===========
lock       pass                       pass                         2
placement  pass (taps)                pass (taps)                  2
sdc        fail: rst_n shift budget   pass, but for a stale        41
                                      pending row
exceptions fail: 5 without a path     pass                         3
constrained pass                      pass                         33
=========  =========================  ===========================  ===========

The second run reports rst_n, s_axi_aresetn and tap_trst_n as timed by set_max_delay alone, with
no port budget, which is the intent for the asynchronous resets. It took 33 minutes on four cores
for 192,000 placed cells, most of it in one audit per mode and corner, so it does not fit a
20-minute CI at this size. Slack, clocks and electrical rules are judged only by the whole run on a
routed layout.
