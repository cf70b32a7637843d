SRAM check derate in the early sign-off run
===========================================

CI failed on 5a0c5dd, after 5,534 s at 8 threads, in its early sign-off run on
the stitched database. Every other part passed (sources, final revision,
flow, floorplan check). The sdc check failed two items:

::

    FAIL  sdc          19 of 21 items passed, 124 s
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check,
              sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%
            fail derate/shift: (the same for constraints/shift.sdc)

Both modes have derated the SRAMs' setup and hold checks since 51eb29a with
``set_timing_derate -early 0.90 -cell_check`` and ``-late 1.10 -cell_check``.
The check reads an early figure below one on a check as an easing. For the
SRAMs that is the wrong way round, since every hold time in their views is
negative (-0.056 ns at every slew and load) and the timer multiplies a hold
check's margin by the early figure. We timed one flop into a 256-word macro's
``csb0`` in OpenSTA to see it:

.. list-table::
   :header-rows: 1

   * - early -cell_check
     - library hold time (ns)
     - hold slack (ns)
   * - none
     - -0.0560
     - 0.3479
   * - 0.90
     - -0.0504
     - 0.3423
   * - 1.10
     - -0.0616
     - 0.3535

So 0.90 is the stricter figure, and 1.10, which the check would accept, eases
every SRAM hold check by 10%. The constraints stay as they are. The two items
are open for that tool reason in ``signoff/pending``, with rows for the whole
runs of both revisions and for the early run. With them an early run of the
same constraints on base-24's stitched database ends ``SIGNOFF PARTIAL`` with
sdc open (exit 0), where it ended ``SIGNOFF FAIL`` before.

``scripts/derate_check.tcl`` (``make derate_check``) stands in for the two
items. It reads the synthesized netlist and a mode's SDC in OpenSTA, takes the
margin of the setup and hold check at every SRAM input pin with the SDC's
derates and again with none, and fails on any check that is less than 10% of
its size stricter. On 4c311d1's synthesis it passes in both modes for all 297
timed pins of the seven macros (setup 0.103 to 0.1133 ns, hold -0.056 to
-0.0504 ns), and on the final revision's netlist of base-24's build. ``make
derate_check_test`` runs it on three copies of ``constraints/func.sdc`` with
the derate eased (early 1.10, early 0.95, the late check derate removed), and
each fails with 304 misses. CI runs both after the floorplan check. The
whole sign-off run of a layout has not met the new rows yet.

The items were tried again with the same sign-off version (1.6d): an early run
on base-24's stitched database at bc1e2ae judged derate/func and derate/shift
as before ("-early -cell_check: the derate helps, by 10%", for both SRAM
kinds) and passed the other 19 items of sdc; the rows stay open.
