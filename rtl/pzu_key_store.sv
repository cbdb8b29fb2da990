// Key SRAMs with install writes, prefetch reads and the installed vector.

module pzu_key_store #(
  parameter int KEY_ID_BITS = 7
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // INSTALL
  input  logic            install_valid,
  input  logic [KEY_ID_BITS-1:0]      install_key_id,
  input  logic [2:0]      install_word,
  input  logic [63:0]     install_data,
  input  logic            install_pending,

  // PREFETCH
  input  logic [4:0]      read_request,
  input  logic [KEY_ID_BITS-1:0]      read_key_id,
  output logic [4:0]      read_grant,
  output logic [4:0][63:0] read_data,      // macro outputs, one cycle after the grant

  // REQUEST CHECK
  input  logic            accept_valid,
  input  logic [KEY_ID_BITS-1:0]      accept_key_id,

  // EVENTS
  output logic            ev_install,
  output logic            err_install_pending,
  output logic            err_bad_word,
  output logic            err_not_installed
);

  // MACROS
  // An install always takes its word, because the chain cannot stall. The
  // prefetch read of that word waits for a later cycle. The loop bounds
  // choose the macros, so that the 128-key part keeps its instance names: a
  // 64-bit word is one 128x64 macro at 128 keys, and two 256x32 macros at one
  // address, low half first, at 256 keys.
  localparam int WholeWords = (KEY_ID_BITS == 7) ? 5 : 0;
  localparam int SplitWords = (KEY_ID_BITS == 8) ? 5 : 0;

  logic [4:0] install_write;

  for (genvar w = 0; w < WholeWords; w++) begin : g_word
    assign install_write[w] = install_valid & (install_word == w[2:0]);
    assign read_grant[w] = read_request[w] & ~install_write[w];

    pzu_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (install_write[w] | read_request[w]),
      .we    (install_write[w]),
      .addr  (install_write[w] ? install_key_id : read_key_id),
      .wdata (install_data),
      .rdata (read_data[w])
    );
  end

  for (genvar w = 0; w < SplitWords; w++) begin : g_split_word
    assign install_write[w] = install_valid & (install_word == w[2:0]);
    assign read_grant[w] = read_request[w] & ~install_write[w];

    for (genvar h = 0; h < 2; h++) begin : g_half
      pzu_sram_256x32 u_sram (
        .clk   (clk),
        .ce    (install_write[w] | read_request[w]),
        .we    (install_write[w]),
        .addr  (install_write[w] ? install_key_id : read_key_id),
        .wdata (install_data[32 * h +: 32]),
        .rdata (read_data[w][32 * h +: 32])
      );
    end
  end

  // INSTALLED VECTOR
  logic [2**KEY_ID_BITS-1:0] installed;
  logic         installed_clk;

  pzu_clock_gate u_installed_gate (
    .clk_in      (clk),
    .enable      (install_write[4] | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (installed_clk)
  );

  always_ff @(posedge installed_clk) begin
    if (!rst_n) begin
      installed <= '0;
    end else if (install_write[4]) begin
      installed[install_key_id] <= 1'b1;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_install <= 1'b0;
      err_install_pending <= 1'b0;
      err_bad_word <= 1'b0;
      err_not_installed <= 1'b0;
    end else begin
      ev_install <= |install_write;
      err_install_pending <= (|install_write) & install_pending;
      err_bad_word <= install_valid & (install_word > 3'd4);
      err_not_installed <= accept_valid & ~installed[accept_key_id];
    end
  end

endmodule
