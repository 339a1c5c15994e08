Flat timing across the hierarchy
================================

``make flat-timing`` on the default build: the top's final netlist and
parasitics with the final netlist and parasitics of the slice read at each
of its eight instance paths, one corner a session, at the layouts of the
top's and the slice's whole sign-off runs. Every input was read and every
net annotated; the four sessions took about a minute on two threads.

======  ======  =========  =========  =======  ========  ========  =======
mode    corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
======  ======  =========  =========  =======  ========  ========  =======
func    slow    -54.0 ps   -596.5 ps  25       -10.3 ps  -19.9 ps  5
func    fast    +132.4 ps  0          0        -4.0 ps   -13.6 ps  7
shift   slow    +31.4 ps   0          0        -10.3 ps  -19.9 ps  5
shift   fast    +351.2 ps  0          0        -4.0 ps   -13.6 ps  7
======  ======  =========  =========  =======  ========  ========  =======

Worst paths::

  func slow setup: u_merge_pair0.win_payload[16]$_DFF_P_/QN to final_payload[16]$_DFF_P_/D
  func slow hold:  scan_in[75] to u_counters.corrected[17]$_DFF_P_/SI
  func fast setup: key_data[96] to u_key.key[96]$_DFF_P_/D
  func fast hold:  scan_in[30] to chain_head[30]$_DFF_P_/SI
  shift setup:     rst_n to u_core_reset_apb_sync.first$_DFF_P_/D

The setup misses are the top's own merge paths, which the top's final
report also shows (-54.0 ps). The hold misses are on scan inputs: flat,
the mean clock arrival that sets the port budgets takes in the slices'
28,000 registers as well as the top's 8,000, so the reference register
and its latency differ from the top's own run. No path inside a slice
fails, and the slices' own hold paths read as in the slice's run.

Slice run 16 and top run 6
--------------------------

``make flat-timing`` on the study build of the committed flow (slice run
16 with its ECO resize rounds, top run 6 with the paired M8 grid and the
ECO stage; run record Top ECO stage and the grid over the slices), on two
threads in a minute and a half.

======  ======  =========  =========  =======  ========  ========  =======
mode    corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
======  ======  =========  =========  =======  ========  ========  =======
func    slow    +12.8 ps   0          0        +16.7 ps  0         0
func    fast    +140.5 ps  0          0        +2.5 ps   0         0
shift   slow    +88.5 ps   0          0        +16.7 ps  0         0
shift   fast    +395.9 ps  0          0        +2.5 ps   0         0
======  ======  =========  =========  =======  ========  ========  =======

Worst paths::

  func slow setup: u_key.key[104]$_DFF_P_/QN to u_broadcast.cmd_data[104]$_DFF_P_/D
  func slow hold:  key_data[177] to u_key.key[177]$_DFF_P_/D
  func fast hold:  u_apb.g_stage[10].stage_word[16]$_DFFE_PP_/QN to u_apb.g_stage[19].stage_word[16]$_DFFE_PP_/SI
  shift setup:     rst_n to u_core_reset_sync.first$_DFF_P_/D

The ECO stage's 15 ps of extra hold on the scan inputs cleared their
misses. Flat timing passes in both modes at both corners.
