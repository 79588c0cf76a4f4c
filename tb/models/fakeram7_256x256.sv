// Simulation model of the 256x256 SRAM macro

// Record backdoor for the engine testbench
package fakeram_backdoor;

  // Set by the testbench during the load of a codeword only
  bit reshape = 1'b0;

  // Words that one load writes into each macro
  localparam int LOAD_WORDS = 144;

  // Give a record the hard decision c0 ^ c1 ^ c2, and where r2 bit 0 is set a vote in entry 0 for that symbol ^ 1
  // with a count of 1 or 2 (r2 bit 1). No offer can score the vote, and the hard decision is no candidate.
  function automatic logic [63:0] reshaped(logic [63:0] record);
    logic [5:0] symbol;
    logic [8:0] entry;
    symbol = record[11:6] ^ record[21:16] ^ record[31:26];
    entry = record[32] ? {record[33] ? 3'd2 : 3'd1, symbol ^ 6'd1} : 9'd0;
    return {record[63:45], entry, record[35:6], symbol};
  endfunction

endpackage

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:255];
  bit reshaping = 1'b0;
  int reshaped_writes = 0;

  // Read the old word, then replace it on a write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;

        // Reshape the four lane records while the testbench asks for it
        if (fakeram_backdoor::reshape) begin
          for (int lane = 0; lane < 4; lane++) begin
            memory[addr_in][64 * lane +: 64] <= fakeram_backdoor::reshaped(wd_in[64 * lane +: 64]);
          end
        end
      end
    end
  end

  // Check that the reshaped writes are exactly those of one load, so no decode write-back is reshaped
  always @(posedge clk) begin
    if (fakeram_backdoor::reshape) begin
      if (!reshaping) begin
        reshaped_writes = 0;
      end
      if (ce_in && we_in) begin
        reshaped_writes++;
        if (reshaped_writes > fakeram_backdoor::LOAD_WORDS) begin
          $error("fakeram7_256x256: write %0d while records are reshaped, after the %0d of the load",
                 reshaped_writes, fakeram_backdoor::LOAD_WORDS);
        end
      end
    end else if (reshaping && reshaped_writes != fakeram_backdoor::LOAD_WORDS) begin
      $error("fakeram7_256x256: %0d writes reshaped, a load makes %0d", reshaped_writes,
             fakeram_backdoor::LOAD_WORDS);
    end
    reshaping <= fakeram_backdoor::reshape;
  end

endmodule
