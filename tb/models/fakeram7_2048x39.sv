module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  // planted fault: +sram_fault=<instance path part>,<address>,<bit>[,<value>]
  // makes that bit read as <value> (default 1) in every instance whose path
  // contains the given part
  bit          fault_enable;
  int unsigned fault_address;
  int unsigned fault_bit;
  bit          fault_value;
  string       fault_argument;
  int          fault_commas [3];
  int          fault_count;

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int unsigned field_value(string text, int first, int last);
    string field;
    field = text.substr(first, last);
    return field.atoi();
  endfunction

  initial begin
    fault_enable = 1'b0;
    fault_count  = 0;
    if ($value$plusargs("sram_fault=%s", fault_argument)) begin
      for (int i = 0; i < fault_argument.len(); i++) begin
        if (fault_count < 3 && fault_argument.substr(i, i) == ",") begin
          fault_commas[fault_count] = i;
          fault_count++;
        end
      end
      if (fault_count >= 2 && path_contains($sformatf("%m"), fault_argument.substr(0, fault_commas[0] - 1))) begin
        fault_enable  = 1'b1;
        fault_address = field_value(fault_argument, fault_commas[0] + 1, fault_commas[1] - 1);
        if (fault_count == 3) begin
          fault_bit   = field_value(fault_argument, fault_commas[1] + 1, fault_commas[2] - 1);
          fault_value = field_value(fault_argument, fault_commas[2] + 1, fault_argument.len() - 1) != 0;
        end else begin
          fault_bit   = field_value(fault_argument, fault_commas[1] + 1, fault_argument.len() - 1);
          fault_value = 1'b1;
        end
        $display("%m: bit %0d of address %0d stuck at %0d", fault_bit, fault_address, fault_value);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      // a write replaces the word, and the read data is undefined after it
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out <= memory[addr_in];
        if (fault_enable && fault_address == 32'(addr_in)) begin
          rd_out[fault_bit] <= fault_value;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
