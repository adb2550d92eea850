Release bars
============

``signoff run signoff/tiree_frc.toml --release -j 7 --out build/signoff/release`` ran on a second clean checkout of commit ``5c35161``, given the final layout that the clone of run 15 had built (the same files, byte for byte). It ran once, finished on 25 December 2026 after 62 minutes, and nothing was changed for it. A release applies the bars with nothing open, counts only the design's own bench toward coverage and mutants, and compares the figures with ``runs/signoff.csv``. At the time of the run, that file held run 13's figures.

The command's last line::

    SIGNOFF PASS tiree_frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================== ======== ==========================================================================
Check                    Result   Lines from the report
======================== ======== ==========================================================================
mutants                  pass     all 93.3% (at least 85), 28 of 30; control 100%, 20 of 20. Survivors 13
                                  and 15, which only the decoder wait bench catches, and it does not count
                                  at a release
coverage                 pass     lines 98.8% (1447 of 1465), branches 96.6% (686 of 710), own bench only
drc                      pass     3 of 3 items on the default draw of 306 windows, 0 judged markers
record                   pass     18 of 18 figures within the record
slack                    pass     36 of 36 items; setup 0.021037 ns, hold 0.003123 ns
every other check        pass     as in run 15
======================== ======== ==========================================================================

No bar failed, so nothing needed fixing or listing. An earlier release run on the layout of run 13 was stopped after its mutants check, to free cores for run 15, and is not counted. Every check up to that point had passed.

Release 1.0 rests on three runs of the same layout: this one, run 15 (``make signoff``, SIGNOFF PASS with every own script passing) and the hand-off views of run 15 (``make handoff``, every check passing).
