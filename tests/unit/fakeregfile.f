models/fakeregfile_64x64.sv
models/fakeregfile_128x64.sv
tests/unit/fakeregfile_tb.sv
