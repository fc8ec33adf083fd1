// Capture controller with the sample counters, the start handshake to the obs domain and the record writes.
module capture_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // COMMAND
  input  logic             start,
  input  logic [1:0]       lane,
  input  logic             cap_phase,
  output logic             running,
  output logic             failed,

  // LANES
  input  logic [3:0][13:0] cap_window,
  input  logic [3:0]       cap_valid,

  // OBS DOMAIN
  output logic             align_marker,
  output logic             cap_arm,
  output logic [5:0]       cap_start,
  input  logic             obs_aligned,   // obs_clk
  input  logic             obs_done,      // obs_clk

  // CAPTURE SRAM
  output logic             ram_write,
  output logic [7:0]       ram_addr,
  output logic [31:0]      ram_data
);

  // The obs side must see the arm before its count reaches the start value.
  localparam logic [5:0] START_LEAD = 6'd16;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ALIGN,
    ARMED,
    RECORD,
    FINISH,
    DRAIN
  } state_t;

  // SAMPLE COUNTERS
  logic       core_phase;
  logic [5:0] core_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_phase <= 1'b0;
      core_count <= '0;
    end else begin
      core_phase <= !core_phase;
      if (core_phase) begin
        core_count <= core_count + 6'd1;
      end
    end
  end

  assign align_marker = core_count[5];

  // OBS STATUS
  logic aligned_sync;
  logic done_sync;

  sync_2ff #(.WIDTH(2)) u_obs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({obs_aligned, obs_done}),
    .q     ({aligned_sync, done_sync})
  );

  // LANE SELECT
  logic [15:0] record;

  always_ff @(posedge clk) begin
    record <= {cap_valid[lane], 1'b0, cap_window[lane]};
  end

  // RECORD SEQUENCE
  state_t      state;
  logic [8:0]  record_index;
  logic [15:0] even_record;
  logic        take;
  logic        lost;

  assign take = core_phase == cap_phase && (state == RECORD || (state == ARMED && core_count == cap_start));
  assign lost = !aligned_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cap_arm <= 1'b0;
      cap_start <= '0;
      failed <= 1'b0;
      record_index <= '0;
      ram_write <= 1'b0;
    end else begin
      ram_write <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            failed <= 1'b0;
            record_index <= '0;
            state <= WAIT_ALIGN;
          end
        end
        WAIT_ALIGN: begin
          if (aligned_sync) begin
            cap_start <= core_count + START_LEAD;
            cap_arm <= 1'b1;
            state <= ARMED;
          end
        end
        ARMED, RECORD: begin
          if (lost) begin
            failed <= 1'b1;
            cap_arm <= 1'b0;
            state <= DRAIN;
          end else if (take) begin
            record_index <= record_index + 9'd1;
            ram_write <= record_index[0];
            if (record_index == 9'd511) begin
              state <= FINISH;
            end else begin
              state <= RECORD;
            end
          end
        end
        FINISH: begin
          if (lost) begin
            failed <= 1'b1;
            cap_arm <= 1'b0;
            state <= DRAIN;
          end else if (done_sync) begin
            cap_arm <= 1'b0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!done_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign running = state != IDLE;

  // RECORD PAIRS
  always_ff @(posedge clk) begin
    if (take) begin
      if (record_index[0]) begin
        ram_addr <= record_index[8:1];
        ram_data <= {record, even_record};
      end else begin
        even_record <= record;
      end
    end
  end

endmodule
