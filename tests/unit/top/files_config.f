../../../rtl/config_unit.sv
../../../rtl/cell_clock_gate.sv
../../../tb/models/asap7_cells.v
