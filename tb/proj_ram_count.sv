// ============================================================================
// proj_ram_count.sv
// Projector RAM read count shared with the bench
// ============================================================================

// Written by proj_ram_probe where a build binds it to the macro, and read
// by the bench by name, whatever the hierarchy of the RTL or netlist.
package proj_ram_count;
  bit     bound = 1'b0;
  longint reads = 0;
endpackage
