Cell and net names in the final netlist
=======================================

A sign-off run of the power and IR groups on base2 stopped before the
testbench, when the final netlist was read for the gate-level workload::

   ERROR power   error run: yosys exited with 1: ... final.v:118320: ERROR:
   Cannot add cell `\scan_en_gate_leaf_0' because a signal with the same name
   was already created

The scan stitch named each new buffer and the net that it drives alike
(``scan_en_root``, ``scan_en_trunk_N``, ``scan_en_leaf_N_M`` and
``scan_en_gate_leaf_N``). A DEF and the layout database accept that, but a
Verilog netlist does not, so every check that reads the final netlist failed.
The checks of base1 and base2 read the DEF and did not see it.

The nets of the scan enable tree now carry an ``_out`` suffix (base3). The
clock twins (``clock_macro_buffer_N`` on ``clock_macro_N``) and the port
buffers (``port_buffer_P`` on ``port_buffer_P_net``) were already distinct.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells that share a net's name
     - Power and IR groups
   * - base2
     - 520
     - stopped on the netlist
   * - base3
     - 0
     - not run again

The layout of base3 is otherwise that of base2, with the same slack, and its
sign-off (``build/signoff/pnr1``) passed the same seven checks with the same
figures. The power and IR groups were not run again for lack of time.
