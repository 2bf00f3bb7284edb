Synthesis and the butterfly count
=================================

The first full-size synthesis ran at the slow corner with the LVT library
first, SLVT allowed, inferred clock gates and kept registers (``make synth``,
``make sweep``). The count decides ``NUM_BFLY``, which the plan sets to the
legal value nearest 50,000 cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_BFLY``
     - Cells
     - Transform engine
     - Transform per stream (bench)
   * - 1
     - 58,991
     - 13,532
     - 7,933 cycles
   * - 2
     - 61,854
     - 17,007
     - 4,003 cycles
   * - 3
     - 66,704
     - 21,116
     - 2,691 cycles (unit bench)

Every value is above the 50,000-cell estimate, so we set one butterfly. The
drain of eight streams then measures 64,087 cycles in the ``workload`` run,
against the 100,000-cycle limit. After the choice the netlist has 57,919 cells
(16,839 registers, 1,152 clock gates), 5.0% of them SLVT.

Cells by unit with two butterflies, from ``cell_count.py``::

    u_xform_engine     17007    u_capture     2326
    u_decim_engine     15745    u_apb_regs    2291
    u_nco_mixer         8704    u_bin_out     2026
    u_bank_array        8461    u_cfg_cdc     1068

The filter engines and the mixer are a third of the block. Their history
pairing registers (1,024 flops) and the CORDIC pipeline are the largest parts
beside the multipliers. The cell figure of the plan was an estimate, and the
count stays well inside the ceiling of the limits.

The synthesized netlist was proved equal to the RTL (``make equiv``) before and
after the flow's placement.
