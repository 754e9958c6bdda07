=====================================
Mutant survivors
=====================================

``signoff run signoff/dasyure_eq.toml --only mutants`` passes its bars on the RTL of commit 7051194. Its draw
left four survivors. Each was worked through from the RTL and the specification for a stimulus that shows it at
the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 2
     - ``row_norm.sv``: bit 6 of the leading-bit OR inverted
     - caught. It shows only when a row's largest bit length is exactly 7 with the exponent at 16 or more. A
       burst found with the model (``KIND_PAIR`` in ``test=config``, context 1, m = 8, PE = 31) produces that
       row; first mismatch in burst 33, beat 0, LLR 15 got -8, expected -9.
   * - 10
     - ``dasyure_pkg.sv``: bit 0 of a leading-one tree node stuck at 1 in lane 6's keep stage
     - caught. The node is the one at level 2 over the lowest eight bits of the tree, in the bit length that
       sets the reach of the lane's first column, column 6. It turns bit lengths 4 and 6 into 5 and 7. That
       shows only when column 6 alone sets the row's bit length and the new exponent is not clamped at 0, and
       the value then saturates. A burst found with the model (``KIND_RESIDUE`` in ``test=config``, context 1,
       m = 8, PE = 31) keeps only phase 1 I of word 72 in words 57 to 79. Update 11 then leaves row 6 with the
       rounding residue of 256 M(6, 6) less km(6) pm(6) in column 6 alone, 10 (4 bits) at amplitude 1541 and
       46 (6 bits) at -1456. A quiet link in the other words (30 dB, no interferer, level 0.1) carries the
       change to the LLRs. First mismatch in burst 34, beat 0, LLR 1 got -3, expected -1. The second burst
       fails as well.
   * - 23
     - ``update_ctrl.sv``: a constant bit of the P SRAM enable inverted outside the run state
     - not observable. It adds reads, never writes, and only while the engine clock runs. Every use of P SRAM
       data follows a scheduled read in the cycle before, and a fresh start takes the identity row, so the stray
       read data never reaches a port. It changes power only.
   * - 96
     - ``row_norm.sv``: the write select of row exponent 15 in bank 3 stuck at 1
     - not observable. Forcing the same fault on rows 0 to 14 fails ``test=config``. For row 15 the entry holds a
       wrong value only while its bank is being written, that bank is never the one read, and row 15 is
       normalized last, so the final value is right.

The three new burst kinds run in ``test=config``, which now takes 3.0 s. The bench is still twelve runs, about
12.4 s of simulation together. On the same RTL and draw the mutants check then catches 29 of 30 mutants over all
modules and 19 of 20 in control logic, with three more proved equivalent, in 241 s. Survivors 23 and 96 remain,
and neither can reach a port.

On the release 1.1 patched copy (``make ci-eco-function`` on commit 0dd2a19, three cores) the same draw catches
29 of 30 over all modules and 19 of 20 in control logic. The survivors are again 23 and 96, at the lines that
the patch moved them to (``update_ctrl.sv`` line 318 and ``row_norm.sv`` line 109). One mutant of the draw lies
in the guard, the saturation compare of ``TRIPS``, and ``test=carry`` catches it. Line coverage there is 99.25%
and branch coverage 98.06%.

With the trip counts moved behind the configuration gate (commit 0dab2fa), the draw on the patched copy left a
third survivor, 108: ``u_regs.access_done`` stuck at 1 in the load of the counts. The counts then reload the
written value at every later count event until the next access of any kind, so a trip that follows a ``TRIPS``
write with no access in between is lost. No case had such a trip. ``test=carry`` now writes ``TRIPS`` to
0x0000_0305, sends three fresh bursts that trip (two in context 0, one in context 1) with no register access, and
expects 0x0000_0407. On the patched copy the draw then catches 29 of 30 over all modules and 19 of 20 in control
logic, with survivors 23 and 96 only. The same change made by hand in a scratch copy failed the bench with
``TRIPS counted on from a preset: register 0x0b read 0x00000305, expected 0x00000407``.
