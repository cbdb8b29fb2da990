// Per-key pending check for retire queries and installs at the middle chain stage.

module pzu_key_pending #(
  parameter int KEY_ID_BITS = 7
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // PAGE TABLE
  input  logic [15:0]     entry_valid,
  input  logic [15:0][KEY_ID_BITS-1:0] entry_key_id,
  input  logic            accept_valid,    // request handshake of the previous cycle
  input  logic [KEY_ID_BITS-1:0]      accept_key_id,

  // CHAIN
  input  logic [KEY_ID_BITS-1:0]      query_key_id,
  input  logic [KEY_ID_BITS-1:0]      probe_key_id,
  output logic            query_pending,
  output logic            probe_pending
);

  // PENDING COPY
  // The copy trails the table by one cycle, and the registered accept adds
  // the page taken in the cycle before. A query then sees every page accepted
  // up to its own cycle at the west pins.
  logic [15:0]      pending_valid;
  logic [15:0][KEY_ID_BITS-1:0] pending_key_id;
  logic             key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= entry_valid;
    end
  end

  pzu_clock_gate u_key_gate (
    .clk_in      (clk),
    .enable      (accept_valid),
    .test_enable (scan_en),
    .clk_out     (key_clk)
  );

  always_ff @(posedge key_clk) begin
    pending_key_id <= entry_key_id;
  end

  // KEY MATCH
  always_comb begin
    query_pending = accept_valid & (accept_key_id == query_key_id);
    probe_pending = accept_valid & (accept_key_id == probe_key_id);
    for (int i = 0; i < 16; i++) begin
      query_pending = query_pending | (pending_valid[i] & (pending_key_id[i] == query_key_id));
      probe_pending = probe_pending | (pending_valid[i] & (pending_key_id[i] == probe_key_id));
    end
  end

endmodule
