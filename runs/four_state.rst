Four-state reset of the routed levels
=====================================

``make four-state`` simulates the netlist of each routed level (``final.def``) with the
kit's cell models, with the cell timing off, from a start in which every register and
memory word is unknown. The memories are the models in ``rtl/macro_models``. At the top,
each of the four slices runs the routed slice's netlist, so the slice's reset through the
top's reset register is part of the run.

The resets follow the interface specification (Arborg-PCL interface, "Clocks and
resets"). Every reset is low from the start for 20 ns, twice the minimum, and is then
released at a falling edge of its own clock, which keeps ``rst_core_n`` away from the
rising edges of ``clk_core`` and releases ``ahb_hresetn`` on a ``clk_fab`` edge.
``clk_core`` runs at 0.74 ns and ``clk_fab`` at 2.5 ns. After release the inputs stay
idle for 400 ``clk_core`` cycles, beyond the 131 edges of initialization: no header,
no configuration access, ``ahb_hsel`` and ``ahb_htrans`` at 0 with ``ahb_hready`` at 1,
and ``scan_en`` and ``scan_mode`` at 0. The outputs are sampled at every falling edge
of ``clk_core``.

A control output must be 0 or 1 in every cycle from the first rising edge after
release. Data outputs may stay unknown until they are written, and the check only
reports how many of their bits are unknown in the last cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
     - Data outputs
   * - slice
     - ``res_valid``, ``res_hit``, ``cfg_error``
     - ``res_rule``, ``res_match``, ``res_meta``, ``cfg_rdata``, ``scan_out``
   * - top
     - ``res{p}_valid``, ``res{p}_hit``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``res{p}_rule``, ``res{p}_match``, ``ahb_hrdata``, ``scan_out``

Results
-------

Both levels were run on the routed DEFs of the flow of commit 4d00470, the layouts of
runs s20 and t28. ``make four-state`` passed and took 13 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Cycles checked
     - Control outputs known from
     - Unknown data bits at the end
     - Result
     - Time
   * - slice
     - 401
     - the first edge of reset
     - 0 of 247
     - pass
     - 5 s
   * - top
     - 401
     - the first edge of reset (results), the second (AHB)
     - 8 of 652
     - pass
     - 8 s

The unknown bits at the top are on ``scan_out[79:64]``, where the last flop of a top
chain holds a register that no reset reaches. Lines from the top's run::

    verdict: 431 cycles, resets released in cycle 30, 401 checked
      pass: res3_valid        0 unknown cycles after reset, known from cycle 0, values 0
      data outputs: 8 of 652 bits unknown in the last cycle (not checked)
    verdict: pass, 10 control outputs known in all 401 cycles after reset

Failing input
-------------

``make four-state-faults`` writes a copy of the routed slice's DEF with ``cut_reset.py``,
which finds the gate nearest to a register whose input comes from ``rst_n`` and drops
that input from its net, and passes only if the check then fails with a fault found.
The register is the one behind ``cfg_error``, which holds its value until the next
configuration access.

.. list-table::
   :header-rows: 1

   * - Input
     - ``cfg_error`` after reset
     - Result
   * - routed DEF
     - 0 in all 401 cycles
     - pass
   * - input C of ``_53078_`` (net ``net16582``, from ``rst_n``) cut
     - unknown in all 401 cycles
     - fail

As reported::

    cut_reset: _53078_/C on net net16582 feeds u_loader.cfg_error$_SDFFE_PP0P_
    FAIL: cfg_error       401 unknown cycles after reset, never known, values x
    verdict: FAIL, 1 control outputs unknown after reset
    checks: cut reset caught

The same cut on the register behind ``res_valid`` is not found. With no header, the
stage before it is cleared by reset and loads it with 0 one edge later, so
``res_valid`` is known from the second edge of reset instead of the first. A missing
reset on a pipeline stage is only visible while headers arrive, which this check does
not drive.

Not checked
-----------

No traffic, configuration or AHB transfer was run, and the cell timing was off. You
can give the placed DEFs or the synthesized netlists in place of the routed DEFs
(``FOUR_STATE_SLICE``, ``FOUR_STATE_TOP``).
