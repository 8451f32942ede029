// ---------------------------------------------------------------------------
// fakeram7_128x64.sv  Simulation model of the 128x64 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // ---------------------------------------------------------------------------
  // Planted fault and clock check, for the testbench only
  // ---------------------------------------------------------------------------

  // +stuck_cells=PATH:WORD:BIT:VALUE[:HOLD_NS],... makes one bit of the copy
  // whose instance path ends in PATH.u_macro read as VALUE. With HOLD_NS the
  // bit reads wrong only once its word has gone that long without a write,
  // as in a cell that cannot hold its data. Copies that no entry names
  // behave as the plain model.
  bit      fault_on;
  int      fault_word;
  int      fault_bit;
  bit      fault_value;
  realtime fault_hold;
  realtime fault_written;
  bit      clock_check;
  string   fault_list;
  string   fault_field[5];
  string   here;
  string   path_tail;
  string   fault_path;
  string   fault_text;
  int      field_count;
  int      path_end;

  initial begin
    fault_on      = 0;
    fault_word    = 0;
    fault_bit     = 0;
    fault_value   = 0;
    fault_hold    = 0;
    fault_written = 0;
    clock_check   = $test$plusargs("macro_clock_check");

    here = $sformatf("%m");
    path_end = here.len();
    for (int i = 0; i < here.len(); i++)
      if (here.substr(i, i) == ".") path_end = i;
    here = here.substr(0, path_end - 1);

    if ($value$plusargs("stuck_cells=%s", fault_list)) begin
      fault_list = {fault_list, ","};
      field_count = 0;
      fault_field[0] = "";
      for (int i = 0; i < fault_list.len(); i++) begin
        if (fault_list.substr(i, i) == ":" && field_count < 4) begin
          field_count++;
          fault_field[field_count] = "";
        end else if (fault_list.substr(i, i) == ",") begin
          fault_path = fault_field[0];
          path_tail  = here.substr(here.len() - fault_path.len(), here.len() - 1);
          if (field_count >= 3 && here.len() >= fault_path.len() && path_tail == fault_path) begin
            fault_on    = 1;
            fault_text  = fault_field[1];
            fault_word  = fault_text.atoi();
            fault_text  = fault_field[2];
            fault_bit   = fault_text.atoi();
            fault_text  = fault_field[3];
            fault_value = fault_text.atoi() != 0;
            fault_text  = fault_field[4];
            fault_hold  = field_count == 4 ? fault_text.atoreal() : 0.0;
            if (fault_hold == 0.0)
              $display("%s.u_macro: bit %0d of word %0d reads %0d", here, fault_bit, fault_word, fault_value);
            else
              $display("%s.u_macro: bit %0d of word %0d reads %0d once unwritten for %0.1f ns", here,
                       fault_bit, fault_word, fault_value, fault_hold);
          end
          field_count = 0;
          fault_field[0] = "";
        end else begin
          fault_field[field_count] = {fault_field[field_count], fault_list.substr(i, i)};
        end
      end
    end
  end

  function automatic logic [$bits(rd_out)-1:0] faulty(input logic [$bits(addr_in)-1:0] address,
                                                      input logic [$bits(rd_out)-1:0] data);
    faulty = data;
    if (fault_on && address == fault_word && (fault_hold == 0.0 || $realtime - fault_written > fault_hold))
      faulty[fault_bit] = fault_value;
  endfunction

  // The wrapper's clock gate opens only for an access, so an edge without
  // one means the gate is open in an idle cycle.
  always @(posedge clk) begin
    if (clock_check && !ce_in) $error("%m: clock edge without ce_in");
  end

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  // A write leaves the read port unchanged
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= faulty(addr_in, mem[addr_in]);
  end

  always @(posedge clk) begin
    if (ce_in && we_in && fault_on && addr_in == fault_word) fault_written <= $realtime;
  end

endmodule
