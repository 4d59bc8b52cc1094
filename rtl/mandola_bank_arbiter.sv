// Round-robin arbiter for the read port of one entry bank.
module mandola_bank_arbiter
  import mandola_pkg::*;
#(
  parameter  int NUM_CONTEXTS = 24,
  localparam int CTX_W        = $clog2(NUM_CONTEXTS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_CONTEXTS-1:0]             request,
  input  logic [NUM_CONTEXTS-1:0][WORD_W-1:0] request_address,
  output logic [NUM_CONTEXTS-1:0]             grant,
  output logic                                read,
  output logic [WORD_W-1:0]                   read_address,
  output logic                                grant_valid_q,
  output logic [CTX_W-1:0]                    grant_index_q
);

  logic [NUM_CONTEXTS-1:0] priority_mask_q;   // contexts above the last grant
  logic [NUM_CONTEXTS-1:0] masked_request;
  logic                    masked_any;
  logic [NUM_CONTEXTS-1:0] masked_seen;
  logic [NUM_CONTEXTS-1:0] request_seen;
  logic [NUM_CONTEXTS-1:0] grant_seen;
  logic [CTX_W-1:0]        grant_index;

  // ROUND ROBIN
  assign masked_request = request & priority_mask_q;
  assign masked_any = |masked_request;

  // Prefix ORs in log depth. Bit i is set when any request at or below i is.
  always_comb begin
    masked_seen = masked_request;
    request_seen = request;
    for (int shift = 1; shift < NUM_CONTEXTS; shift = shift * 2) begin
      masked_seen = masked_seen | (masked_seen << shift);
      request_seen = request_seen | (request_seen << shift);
    end
  end

  assign grant_seen = masked_any ? masked_seen : request_seen;
  assign grant = grant_seen & ~(grant_seen << 1);
  assign read = |request;

  // ADDRESS AND INDEX
  always_comb begin
    read_address = '0;
    grant_index = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      read_address = read_address | (request_address[i] & {WORD_W{grant[i]}});
      grant_index = grant_index | (CTX_W'(i) & {CTX_W{grant[i]}});
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '0;
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= read;
      if (read) begin
        priority_mask_q <= grant_seen << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_index_q <= grant_index;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~request) == '0);
      assert (read == |grant);
    end
  end

endmodule
