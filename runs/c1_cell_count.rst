Count c1: cells by unit and bank count at first synthesis
=========================================================

The first lint-clean RTL was synthesized with each unit kept as a module (``tools/cellcount.tcl``, low
effort, so the totals differ a little from the flat runs), at eight banks and, through a copy of the
package with another ``NUM_BANKS``, at six and ten. These counts are from before clock gates were
inferred (run p8), so every held register bit still carries a multiplexer.

=================================  =========  =========  =========  =========  =========  =========
unit                               cells, 6   regs, 6    cells, 8   regs, 8    cells, 10  regs, 10
=================================  =========  =========  =========  =========  =========  =========
fru_ingress                        3,451      976        3,446      976        3,468      976
fru_fanout                         5,242      1,068      4,143      1,068      5,590      1,076
fru_xbar                           27,612     6,804      35,318     8,896      42,469     10,992
fru_bank (all banks)               82,230     16,422     108,776    21,896     136,529    27,156
fru_sram_bank (all)                849        0          1,132      0          (banks)    0
fru_drain                          7,634      1,022      9,170      1,042      10,991     1,063
fru_packer                         15,828     4,480      15,850     4,480      15,725     4,480
fru_egress                         1,608      523        1,607      523        1,608      523
fru_regs                           716        84         809        84         821        84
fru_mbist                          1,611      212        1,901      248        2,172      284
fru_tap, sequencer, synchronizers  276        73         282        77         294        81
fru_isolation                      1,134      0          543        0          1,090      0
fru_sram_stage (both)              534        0          536        0          536        0
top glue                           474        1          33         1          1,096      1
total                              149,199    31,665     183,546    39,291     222,389    46,716
=================================  =========  =========  =========  =========  =========  =========

At ten banks synthesis wrote the banks as three module variants, so banks and their SRAM wrappers are
counted together.

The queue model (``model/queue_model.py``) gives 2.14 to 2.76 updates per cycle at six banks, under
the specification's 3.4, and 3.77 at eight banks with two-entry virtual output queues and
eight-entry merge windows. Eight banks is the smallest count that meets the sustained figure, so the
design keeps eight and ten SRAM macros; the testbench measures 3.669 on the RTL. The banks and the
crossbar's queues hold 79% of the cells, which is where the count stands above the planned 50,000.
