// Fill and tag-write bus from the west end to every lane. A register stage
// sits at each lane boundary, and the nearer lanes get pad stages, so every lane
// sees a fill write or a tag write exactly LANES cycles after it enters. Tag
// writes ride in the same stages as the fill writes, which keeps their order.

module fill_bus #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Fill write from fill_convert
  input  logic                         in_fill_valid,
  input  logic                         in_fill_ypar,
  input  logic [7:0]                   in_fill_addr,
  input  logic [31:0]                  in_fill_data_even,
  input  logic [31:0]                  in_fill_data_odd,

  // Tag write from tag_store
  input  logic                         in_tag_wr_valid,
  input  logic [3:0]                   in_tag_wr_slot,
  input  logic [15:0]                  in_tag_wr_tile,
  input  logic [1:0]                   in_tag_wr_state,
  input  logic                         in_tag_wr_clear,

  // Per lane
  output logic [LANES-1:0]             fill_valid,
  output logic [LANES-1:0]             fill_ypar,
  output logic [LANES-1:0][7:0]        fill_addr,
  output logic [LANES-1:0][31:0]       fill_data_even,
  output logic [LANES-1:0][31:0]       fill_data_odd,
  output logic [LANES-1:0]             tag_wr_valid,
  output logic [LANES-1:0][3:0]        tag_wr_slot,
  output logic [LANES-1:0][15:0]       tag_wr_tile,
  output logic [LANES-1:0][1:0]        tag_wr_state,
  output logic [LANES-1:0]             tag_wr_clear
);

  // Control bits carry a reset, the payload does not
  typedef struct packed {
    logic fill_valid;
    logic tag_valid;
    logic tag_clear;
  } control_t;

  typedef struct packed {
    logic        fill_ypar;
    logic [7:0]  fill_addr;
    logic [31:0] fill_data_even;
    logic [31:0] fill_data_odd;
    logic [3:0]  tag_slot;
    logic [15:0] tag_tile;
    logic [1:0]  tag_state;
  } payload_t;

  localparam control_t CONTROL_RESET = '{fill_valid: 1'b0, tag_valid: 1'b0, tag_clear: 1'b1};

  control_t bus_control_in;
  payload_t bus_payload_in;

  assign bus_control_in.fill_valid = in_fill_valid;
  assign bus_control_in.tag_valid = in_tag_wr_valid;
  assign bus_control_in.tag_clear = in_tag_wr_clear;
  assign bus_payload_in.fill_ypar = in_fill_ypar;
  assign bus_payload_in.fill_addr = in_fill_addr;
  assign bus_payload_in.fill_data_even = in_fill_data_even;
  assign bus_payload_in.fill_data_odd = in_fill_data_odd;
  assign bus_payload_in.tag_slot = in_tag_wr_slot;
  assign bus_payload_in.tag_tile = in_tag_wr_tile;
  assign bus_payload_in.tag_state = in_tag_wr_state;

  // Boundary stages along the strip
  control_t [LANES-1:0] stage_control;
  payload_t [LANES-1:0] stage_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_control <= {LANES{CONTROL_RESET}};
    end else begin
      stage_control[0] <= bus_control_in;
      for (int k = 1; k < LANES; k++) begin
        stage_control[k] <= stage_control[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_payload[0] <= bus_payload_in;
    for (int k = 1; k < LANES; k++) begin
      stage_payload[k] <= stage_payload[k-1];
    end
  end

  // Pad stages, LANES-1-k of them for lane k
  control_t [LANES-1:0] lane_control;
  payload_t [LANES-1:0] lane_payload;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int PADS = LANES - 1 - k;

    if (PADS == 0) begin : g_direct
      assign lane_control[k] = stage_control[k];
      assign lane_payload[k] = stage_payload[k];
    end else begin : g_padded
      control_t [PADS-1:0] pad_control;
      payload_t [PADS-1:0] pad_payload;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pad_control <= {PADS{CONTROL_RESET}};
        end else begin
          pad_control[0] <= stage_control[k];
          for (int d = 1; d < PADS; d++) begin
            pad_control[d] <= pad_control[d-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        pad_payload[0] <= stage_payload[k];
        for (int d = 1; d < PADS; d++) begin
          pad_payload[d] <= pad_payload[d-1];
        end
      end

      assign lane_control[k] = pad_control[PADS-1];
      assign lane_payload[k] = pad_payload[PADS-1];
    end

    assign fill_valid[k] = lane_control[k].fill_valid;
    assign fill_ypar[k] = lane_payload[k].fill_ypar;
    assign fill_addr[k] = lane_payload[k].fill_addr;
    assign fill_data_even[k] = lane_payload[k].fill_data_even;
    assign fill_data_odd[k] = lane_payload[k].fill_data_odd;
    assign tag_wr_valid[k] = lane_control[k].tag_valid;
    assign tag_wr_slot[k] = lane_payload[k].tag_slot;
    assign tag_wr_tile[k] = lane_payload[k].tag_tile;
    assign tag_wr_state[k] = lane_payload[k].tag_state;
    assign tag_wr_clear[k] = lane_control[k].tag_clear;
  end

endmodule
