// =============================================================================
// fakeram_256x128.v : behavioural model of the 256x128 SRAM macro
// =============================================================================
`ifndef FAKERAM_FAULTS
`define FAKERAM_FAULTS
// =============================================================================
// Planted faults
// =============================================================================
// A testbench plants a stuck bit line in one macro by naming two parts of its
// instance path, for example "u_bank2." and "g_data[1]". Parts are matched as
// substrings, so escaped netlist names match as well as RTL names. Each
// change must increment revision, which the macros poll at their clock.
package fakeram_faults;

  typedef struct {
    string level;
    string macro;
    int    bit_index;
    bit    value;
  } fault_t;

  fault_t faults [$];
  int     revision = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit applies(string path, int index);
    return contains(path, faults[index].level) && contains(path, faults[index].macro);
  endfunction

endpackage
`endif

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input       [7:0]   addr_in;
  input               we_in;
  input       [127:0] wd_in;
  input               clk;
  input               ce_in;

  reg [127:0] mem [0:255];

  reg [127:0] stuck_mask    = '0;
  reg [127:0] stuck_value   = '0;
  integer     seen_revision = -1;

  // A write replaces the word and returns the old one; an idle cycle holds
  // the output. Planted stuck bits apply only to a macro that a testbench
  // has named.
  always @(posedge clk) begin
    if (seen_revision != fakeram_faults::revision) begin
      seen_revision = fakeram_faults::revision;
      stuck_mask    = '0;
      stuck_value   = '0;
      foreach (fakeram_faults::faults[i])
        if (fakeram_faults::faults[i].bit_index < 128 && fakeram_faults::applies($sformatf("%m"), i)) begin
          stuck_mask[fakeram_faults::faults[i].bit_index]  = 1'b1;
          stuck_value[fakeram_faults::faults[i].bit_index] = fakeram_faults::faults[i].value;
        end
    end
    if (ce_in) begin
      rd_out <= (mem[addr_in] & ~stuck_mask) | stuck_value;
      if (we_in)
        mem[addr_in] <= (wd_in & ~stuck_mask) | stuck_value;
    end
  end

endmodule
