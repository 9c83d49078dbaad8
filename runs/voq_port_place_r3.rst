voq_port placement, runs r3 and r4
==================================

Run r3 placed the netlist with the shortened allocation and completion
paths (99,057 cells). The worst register path fell from -362.7 ps to
-161.8 ps and TNS from -56 ns to -1.9 ns. The paths left were wires, not
logic:

::

  Startpoint: u_enq_path.read_ptr[2]$_DFFE_PP_
  Endpoint: u_enq_path.write_data[837]$_DFFE_PP_
     2   14.8  189.6   93.0  577.4 ^ rebuffer9803/Y (INVx1_ASAP7_75t_L)
     1   15.6  202.6  151.6  729.0 v _140149_/Y (INVx1_ASAP7_75t_R)
     1   14.7  264.4  195.2  924.2 ^ _160579_/Y (OAI22x1_ASAP7_75t_R)
                            -161.8   slack (VIOLATED)

Diagnosis: the write data of bank 1's east column is selected from the
ingress buffer at the north centre and registered beside its macro, about
150 um away. The last three cells of the select are x1 cells, each driving
15 fF of wire with slews over 190 ps. The timing repair had sized these
before legalization, and legalization moved cells off the places that it
had timed. The same holds for the read data registers of the dequeue path
(``u_deq_path.bank_data``).

Run r4 gave the design repair 30% slew and 20% load margins. It took TNS to
-610 ps but left the same three write data endpoints at -100 to -149 ps,
which led to the second repair of run r5.

======  =================  ==========
run     worst reg. ps      TNS ps
======  =================  ==========
r3      -161.8             -1,917
r4      -149.0             -610
======  =================  ==========
