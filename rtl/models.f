rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeram7_256x256.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
