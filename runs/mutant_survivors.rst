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
     - still survives. An impulse burst (``KIND_IMPULSE``, a single regressor element at a time, so one P row
       collapses per update) caught it in one draft with another link seed, but not in the bench as it stands.
       The model places the node at bit lengths 20 to 23, which random link data reaches in about 5 bursts of 8.
       A second impulse burst or locating the node in the mutated netlist is the next step.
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

The two new burst kinds run in ``test=config``, which stays at 2.7 s. The bench is still twelve runs, about
12 s of simulation together.
