Landing check after the ECO margins
===================================

``.ci/run`` ran again on a fresh clone once the placement and ECO margins of run 08 were in. The flow is deterministic at 8 threads, and its final report matches the layout that run 08 judged:

.. code-block:: text

   final: 0 violations on signal and clock wires, 1245 between supply wires and macros alone
   final: clk_fast   1037 registers, insertion  350.2 to  360.7 ps, mean  356.7 (target 380), spread  10.4 ps
   final: clk_half   4899 registers, insertion  437.7 to  452.3 ps, mean  443.5 (target 450), spread  14.5 ps, 24 macros  437.1 to  455.3 ps
   final: clk_qtr    5912 registers, insertion  473.5 to  491.4 ps, mean  479.2 (target 450), spread  18.0 ps, 2 macros  479.9 to  491.9 ps
   final: divider flops clocked at 117.0 and 117.1 ps; mean arrivals of clk_half and clk_qtr 35.8 ps apart

======================= ============ ============
Figure                  Run 06       Run 09
======================= ============ ============
Setup WNS clk_fast, SS  +5.2 ps      +25.9 ps
Setup WNS clk_half, SS  +63.7 ps     +91.2 ps
Hold WNS func, FF       +8.3 ps      +8.1 ps
Hold WNS shift, FF      +0.7 ps      +8.1 ps
======================= ============ ============
