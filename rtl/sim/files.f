rtl/sim/ICGx1_ASAP7_75t_R.sv
rtl/sim/fakeregfile_64x64.sv
