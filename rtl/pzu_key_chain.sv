// Three-stage pass-through of the key install and retire-query chains.

module pzu_key_chain #(
  parameter int KEY_ID_BITS = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  // WEST PINS
  input  logic        kiw_valid,
  input  logic [KEY_ID_BITS-1:0]  kiw_key_id,
  input  logic [2:0]  kiw_word,
  input  logic [63:0] kiw_data,
  input  logic        krw_valid,
  input  logic [KEY_ID_BITS-1:0]  krw_key_id,
  input  logic        krw_busy,

  // EAST PINS
  output logic        kie_valid,
  output logic [KEY_ID_BITS-1:0]  kie_key_id,
  output logic [2:0]  kie_word,
  output logic [63:0] kie_data,
  output logic        kre_valid,
  output logic [KEY_ID_BITS-1:0]  kre_key_id,
  output logic        kre_busy,

  // PENDING CHECK
  output logic [KEY_ID_BITS-1:0]  query_key_id,     // retire key in the west stage
  output logic [KEY_ID_BITS-1:0]  probe_key_id,     // install key in the west stage
  input  logic        query_pending,
  input  logic        probe_pending,

  // INSTALL FROM THE MIDDLE STAGE
  output logic        install_valid,
  output logic [KEY_ID_BITS-1:0]  install_key_id,
  output logic [2:0]  install_word,
  output logic [63:0] install_data,
  output logic        install_pending
);

  // WEST STAGE
  logic        west_live;
  logic        west_install_valid;
  logic [KEY_ID_BITS-1:0]  west_install_key_id;
  logic [2:0]  west_install_word;
  logic [63:0] west_install_data;
  logic        west_query_valid;
  logic [KEY_ID_BITS-1:0]  west_query_key_id;
  logic        west_query_busy;

  // The west registers take the pins with no gate in front, so their valid
  // bits are not reset. A transfer is dropped instead when the unit was in
  // reset in the cycle it was at the pins (west_live).
  always_ff @(posedge clk) begin
    west_live <= rst_n;
    west_install_valid <= kiw_valid;
    west_install_key_id <= kiw_key_id;
    west_install_word <= kiw_word;
    west_install_data <= kiw_data;
    west_query_valid <= krw_valid;
    west_query_key_id <= krw_key_id;
    west_query_busy <= krw_busy;
  end

  assign query_key_id = west_query_key_id;
  assign probe_key_id = west_install_key_id;

  // MIDDLE STAGE
  logic        middle_install_valid;
  logic [KEY_ID_BITS-1:0]  middle_install_key_id;
  logic [2:0]  middle_install_word;
  logic [63:0] middle_install_data;
  logic        middle_install_pending;
  logic        middle_query_valid;
  logic [KEY_ID_BITS-1:0]  middle_query_key_id;
  logic        middle_query_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_install_valid <= 1'b0;
      middle_query_valid <= 1'b0;
    end else begin
      middle_install_valid <= west_install_valid & west_live;
      middle_query_valid <= west_query_valid & west_live;
    end
  end

  always_ff @(posedge clk) begin
    middle_install_key_id <= west_install_key_id;
    middle_install_word <= west_install_word;
    middle_install_data <= west_install_data;
    middle_install_pending <= probe_pending;
    middle_query_key_id <= west_query_key_id;
    middle_query_busy <= west_query_busy | query_pending;
  end

  assign install_valid = middle_install_valid;
  assign install_key_id = middle_install_key_id;
  assign install_word = middle_install_word;
  assign install_data = middle_install_data;
  assign install_pending = middle_install_pending;

  // EAST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kie_valid <= 1'b0;
      kre_valid <= 1'b0;
    end else begin
      kie_valid <= middle_install_valid;
      kre_valid <= middle_query_valid;
    end
  end

  always_ff @(posedge clk) begin
    kie_key_id <= middle_install_key_id;
    kie_word <= middle_install_word;
    kie_data <= middle_install_data;
    kre_key_id <= middle_query_key_id;
    kre_busy <= middle_query_busy;
  end

endmodule
