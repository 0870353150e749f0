-f rtl/files.f
tests/models/fakeram_256x64_strict.v
tb/models/fakeram_256x128.v
tests/models/fakeregfile_32x46_strict.v
tb/models/ICGx1_ASAP7_75t_R.v
model/mou_reference.sv
tb/mou_tb_pkg.sv
tb/mou_tb.sv
