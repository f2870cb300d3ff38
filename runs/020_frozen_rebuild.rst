Run 020: the frozen release 1.2 database rebuilt for the functional ECO
=======================================================================

Commit 2c8115a (RTL 71d86c1, flow 3c33085, the last commit before the work on forced Scheme 2), in a clean
clone with an empty build folder and an empty HOME, at 8 threads.

Why
---

Forced Scheme 2 is made as a functional ECO on the release 1.2 layout. The ECO script starts from the
frozen database, so ``make gds`` must still give that database from the committed RTL and flow before any
ECO result can be trusted.

Result
------

``make gds NUM_CORES=8`` ran every stage from synthesis and ended after 3,034 s (``rc=0``). Route took
1,036 s. The results are byte-identical to run 018's:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - final.odb
     - 93936ee66c48ca70c4f88103c38e311b176fb5a764c428b4c2e2a2f95d3e08ed
   * - final.def
     - 23fd6587376f39117ee288bb2d8ce4a5eaff24160d7f9345218753d025af7839
   * - final.v
     - d867a831fa532fa5d3b23769c8c721d405d3ef0d5b8211f67bf6ffcde4dd309b
   * - final.gds
     - 10502c31f39f6d0844411462d2b54b95d52c899b7e367d7b0488b524eaff79aa
   * - routed.odb
     - 34e7bdbee6288cd1c956997170d91364eaac11498f2e3bc240b4e1becd456bed

Not checked
-----------

No sign-off run was made on the rebuilt database, since it is the signed-off one of run 018 byte for byte.
