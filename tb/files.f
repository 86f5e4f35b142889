tb/rvd_bench_pkg.sv
tb/rvd_stream_source.sv
tb/rvd_preview_sink.sv
tb/rvd_scoreboard.sv
tb/rvd_ring_master.sv
tb/evenlode_rvd_tb.sv
