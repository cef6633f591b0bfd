# corner_buffer of gold/ against that of mutant/, run in the folder that prove_equivalent.sh prepares

# RTL
read_verilog -sv -lib fakeram_box.v
read_slang --top corner_buffer --ignore-assertions icg.sv gold/rtl/rasterizer_pkg.sv gold/rtl/clock_gate.sv gold/rtl/sram_256x256.sv gold/rtl/corner_buffer.sv
read_verilog -formal corner_buffer_formal.v
hierarchy -top corner_buffer_formal
proc
flatten
memory -nomap
memory_map
opt_clean
rename corner_buffer_formal gold
design -stash golden

# Mutant
read_verilog -sv -lib fakeram_box.v
read_slang --top corner_buffer --ignore-assertions icg.sv mutant/rtl/rasterizer_pkg.sv mutant/rtl/clock_gate.sv mutant/rtl/sram_256x256.sv mutant/rtl/corner_buffer.sv
read_verilog -formal corner_buffer_formal.v
hierarchy -top corner_buffer_formal
proc
flatten
memory -nomap
memory_map
opt_clean
rename corner_buffer_formal gate
design -stash mutated

design -copy-from golden -as gold gold
design -copy-from mutated -as gate gate

# SRAMs cut out: their outputs become inputs that both designs share, and their inputs become
# outputs that are compared
expose -input gold/t:fakeram7_256x256 %x:+[rd_out] gold/t:fakeram7_256x256 %d
expose -input gate/t:fakeram7_256x256 %x:+[rd_out] gate/t:fakeram7_256x256 %d
expose gold/t:fakeram7_256x256 %x:+[addr_in,we_in,wd_in,clk,ce_in] gold/t:fakeram7_256x256 %d
expose gate/t:fakeram7_256x256 %x:+[addr_in,we_in,wd_in,clk,ce_in] gate/t:fakeram7_256x256 %d
delete gold/t:fakeram7_256x256 gate/t:fakeram7_256x256

# The clock gates are latches, so every flop and latch samples on the global clock
clk2fflogic
opt_clean

# Signals of the same name are paired, but for those that the mutation is allowed to change. They
# must stay out, since the induction assumes every pair equal in the steps before.
equiv_make -blacklist allowed.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 8
equiv_induct -seq 8
equiv_status -assert
