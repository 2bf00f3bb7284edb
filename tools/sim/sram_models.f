tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_128x64.sv
tests/unit/sram_models_tb.sv
