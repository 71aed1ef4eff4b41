models/fakeram_256x64.sv
models/fakeram_256x128.sv
tests/unit/fakeram_tb.sv
