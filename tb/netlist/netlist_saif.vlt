// ----------------------------------------------------------------------------
// netlist_saif.vlt  Trace of netlist nets only
// ----------------------------------------------------------------------------

`verilator_config

// Cell and macro pins are written from the nets by saif_pins.py. Traced
// inside every cell, the flat model's trace code came to 730 MB.
tracing_off -file "*/cells/*"
tracing_off -file "*/fakeregfile_64x64.sv"
