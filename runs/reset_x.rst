Four-state reset check
======================

``scripts/reset_x.sh`` builds ``fep_engine`` in Icarus with the macro models
and the kit's cell models, holds both resets for their specified minimum,
and checks ``pair_credit``, ``axis_tvalid``, ``axis_tlast``, ``dec_valid``,
``reg_ack`` and ``reg_err`` for unknown values in the 400 cycles after reset.
It also counts the six initial credits, which show that the engine left
reset and zeroed its memories.

The first run failed::

   unknown control output at 135000: credit=0 tvalid=0 tlast=x dec_valid=0 ack=0 err=0
   RESET X FAIL: 400 cycles with an unknown control output

``axis_tlast`` sat in the output data register of the Bennett stream, which
has no reset. It is only read with ``axis_tvalid``, but it is a control
signal of the link, so it now has a reset with the valid and loads with it.
The check then passed, and it fails as it must when the resets are skipped
(``+skip_reset``).

.. list-table::
   :header-rows: 1

   * - run
     - unknown cycles
     - credits
   * - before the fix
     - 400
     - 6
   * - after the fix
     - 0
     - 6
   * - after the fix, no reset
     - 400
     - 0
