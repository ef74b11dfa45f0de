top-place-2: the code SRAM read path registered
===============================================

top-place-1 missed by 15.5 ps on the read data of tile column 0's code
SRAMs, which crossed the whole band to the merger in one cycle. Each
macro's read data now goes into a register beside the macro, and the
merger's fetch pipeline takes the extra cycle, so the output is unchanged
word for word and the header leaves one cycle later.

=============================  ==================  ==================
Figure                         top-place-1         top-place-2
=============================  ==================  ==================
Cells after synthesis          25,066              26,102
Registers                      9,449               9,968
WNS / TNS after legalization   -15.5 / -21.2 ps    +104.8 / 0 ps
SRAM to read register          (one path)          +308.7 ps
Read register to merger        (one path)          +312.9 ps
Fullness loop                  +124.7 ps           +184.5 ps
Top scan chains (clk)          1,693 to 1,694      1,797 to 1,798
Header latency, workload       407                 408
Header latency, onelane        438                 439
=============================  ==================  ==================

The worst path is now ``u_rate.fullness[2]`` to ``u_rate.status_index[3]``
at +104.8 ps. The figures use ideal clocks and the SRAMs' typical-only
views with their 10% derate, so they are estimates, and a second
placement of an earlier variant of the same change differed by about
20 ps.
