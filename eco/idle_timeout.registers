# Registers of the metal-only change held in spare flops: the synthesized register of the patched
# RTL, then the spare flop that holds it in the layout. The equivalence job gives each spare flop
# its register's name, so that the proof pairs them as it pairs every other register.
u_coalescer.busy[0]$_SDFF_PP0_	spare_c029_flop0
u_coalescer.busy[1]$_SDFF_PP0_	spare_c042_flop0
u_coalescer.busy[2]$_SDFF_PP0_	spare_c043_flop0
u_coalescer.busy[3]$_SDFF_PP0_	spare_c017_flop0
u_coalescer.busy[4]$_SDFF_PP0_	spare_c045_flop0
u_coalescer.busy[5]$_SDFF_PP0_	spare_c046_flop0
u_coalescer.busy[6]$_SDFF_PP0_	spare_c047_flop0
u_coalescer.busy[7]$_SDFF_PP0_	spare_c048_flop0
