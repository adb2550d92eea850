# Items of the locked bench (tb/tiree_frc_tb.sv) that fail on the RTL of ECO 2, with their reason.
# The ECO's sign-off runs its own copy of the bench (eco/eco2/bench.patch), which passes, and the
# command fails a pending row under which nothing fails, so these rows stand here and not in
# signoff/pending. Each was seen to fail with the locked bench on the patched RTL (run 20).
tiree_frc_tb:bench:run/test=registers  line 2799: CAPABILITY's version is 3 from release 1.4; the bench expects 2
tiree_frc_tb:bench:run/test=registers  line 2814: 0x04 is CONTROL from release 1.4, so all ones written there read back 1; the bench expects an unused address reading 0
tiree_frc_tb:bench:run/test=registers  line 2835: the version check after a write to CAPABILITY expects 2
tiree_frc_tb:bench:run/test=registers  line 3496: the status-flag part's version check at power-up expects 2
tiree_frc_tb:bench:run/test=registers  line 3638: the status-flag part's version check at its end expects 2
