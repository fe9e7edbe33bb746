Flow check for CI
=================

``make ci-flow`` builds ``adm_pipe`` through global placement and holds the
result to its constraints, macros and supplies
(``flow/common/check_flow.tcl``).

Time
----

From a fresh copy of the working tree, with another four-thread run beside
it:

.. code-block:: text

   stage: adm_pipe/synth done in 3.1 min
   stage: adm_pipe/floorplan done in 1.8 min
   stage: adm_pipe/global_place done in 5.2 min
   check_flow: adm_pipe from build/adm_pipe/results/asap7/adm_pipe/base/3_3_place_gp.odb
   check_flow: constraints/adm_pipe.func.sdc read
   check_flow: check_setup is clean
   check_flow: 6 macros checked
   check_flow: 83036 supply pins checked
   check_flow: PASS

The whole target took 642 s. ``make -s ci-flow-odb`` prints the database that
the check read.

Faults
------

Each fault was put into a loaded copy of the same database through
``FLOW_CASE``, a script that the check sources before it reads the SDC. The
fault scripts were throwaway files and are not committed.

.. list-table::
   :header-rows: 1

   * - Fault
     - First line of the finding
     - Exit
   * - verdict outputs without output delays
     - ``ERROR constraints: Warning: There are 24 unconstrained endpoints.``
     - 2
   * - input delay on a port that does not exist
     - ``ERROR sdc: STA-0366 port 'credit_extra' not found.``
     - 2
   * - ledger moved onto the predictor bank above it
     - ``ERROR macros: u_ledger/u_ledger/u_macro overlaps u_predictor/g_bank\[1\].u_bank/u_macro``
     - 2
   * - connection rules removed and the ledger's VDD disconnected
     - ``ERROR supply: place5412/VDD is not connected``
     - 2

Without a fault the check passes (exit 0). The supply check first applies the
stored connection rules, because the buffers that global placement adds have
no supply until the flow's next ``global_connect``. Before that step, 2,266
supply pins of such buffers read as unconnected in the pool.
``check_power_grid`` was tried and not used: before detailed placement it
counts every cell off the rows as unconnected (``PSM-0039``), also on the
floorplan database.

Not covered
-----------

The check does not judge timing, density or routability, and it reads the
functional SDC only. The top's two SDC files were read on its placed netlist
by the same script (``SDC_FILE`` set on the command line), and both were
clean. The partitions' ``scan_shift`` files were not read this way.
