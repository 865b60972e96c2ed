Top: routing over the partitions
================================

The first top runs used a stand-in abstract of the partition (140.4 x
180.36 um, its planned outline, M3 pins, 250 ps internal latency) while the
partition was still being built, on the top RTL of commit a191e50.

====================================== =====================================
Figure                                 First run, stand-in abstract
====================================== =====================================
Synthesis                              32,147 cells, 12,030 registers
Placed setup WNS / TNS (SS)            -158.5 ps / -15.2 ns, 232 endpoints
After the tree and repair              +36.7 ps setup, +22.5 ps hold
Global route                           17,042 tracks of overflow, 2.8% of
                                       the die above 100%; failed after its
                                       own repair (GRT-0232)
====================================== =====================================

Three causes were read from the paths and the congestion map:

- The result queue's read mux across 16 gated entries to ``res_data``
  (201 endpoints, -158 ps), ``res_egress`` full and position (-56 ps), the
  FP32 adder's first stage (-26 ps) and a ``dispatch`` to ``reduce`` path
  across the die (-96 ps on an earlier snapshot). The RTL of commit d21eb68
  reads the queue through registered group fronts, takes the adder's shift
  from the exponent compare alone, and registers the close event.
- The partition's abstract blocked all of M6 over each partition, because
  its supply pins are on M6, so every net between the west and east halves of
  the north band had to pass under the keep-out. The abstract now blocks only
  the M6 supply straps.
- The router's crosstalk repair added 12,000 to 19,000 buffers over the
  partitions, which no limit asks for, and the incremental route then
  overflowed. It is turned off at levels that hold hardened blocks.

On the routed partition's views (140.4 x 151.2 um, which leaves 37.4 um under
the keep-out) and the RTL of commit d21eb68, the top routed at commit c35b5f8:

====================================== =====================================
Figure                                 Routed top
====================================== =====================================
Synthesis                              34,450 cells, 13,119 registers, 1.3%
                                       SLVT
Die                                    601.92 x 240.57 um, channels 9.94 um
Global route                           no overflow past free tracks; M6 14.5%
                                       and M7 4.0% used
Repair after global route              629 buffers, 5,509 hold buffers
Detailed route                         1029, 752, 18, 0 violations
Cells                                  54,471, 10.3% SLVT
Setup WNS, extracted (WC / BC)         +36.4 ps / +218.4 ps
Hold WNS, extracted (WC / BC)          +22.1 ps / +9.6 ps
====================================== =====================================

The worst setup path runs from ``u_axi_regs.apply_request`` to the shadow's
``cfg_t_*`` registers. The worst hold endpoints are shift paths and
``s_axi_*`` inputs. These figures come from the flow's timing with the
sign-off constraints; the sign-off command itself has not been run on the
top.
