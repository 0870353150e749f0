-f rtl/files_lp.f
tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
tb/models/fakeregfile_32x46.v
tb/models/ICGx1_ASAP7_75t_R.v
model/mou_reference.sv
tb/mou_tb_pkg.sv
tb/mou_tb.sv
