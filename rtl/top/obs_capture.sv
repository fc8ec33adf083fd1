// Monitor capture on obs_clk, 512 consecutive samples from the aligned start count.
module obs_capture (
  input  logic        clk,
  input  logic        rst_n,

  // MONITOR
  input  logic [11:0] mon_data,
  input  logic        mon_valid,

  // CORE DOMAIN
  input  logic        core_ready,     // core_clk
  input  logic        align_marker,   // core_clk
  input  logic        cap_arm,        // core_clk
  input  logic [5:0]  cap_start,      // held while cap_arm is high
  output logic        aligned,
  output logic        done,

  // OBS SRAM WRITE PORT
  output logic        ram_write,
  output logic        ram_open,       // clock gate window
  output logic [6:0]  ram_addr,
  output logic [1:0]  ram_slot,
  output logic [15:0] ram_data
);

  // The marker edge reaches this counter about two obs cycles after core_count
  // reaches 32, so loading 34 keeps the two counts within one of each other.
  localparam logic [5:0] ALIGN_LOAD = 6'd34;

  // MONITOR INPUT
  logic [11:0] mon_data_q;
  logic        mon_valid_q;

  always_ff @(posedge clk) begin
    mon_data_q <= mon_data;
    mon_valid_q <= mon_valid;
  end

  // CORE STATUS
  logic ready_sync;
  logic arm_sync;
  logic marker_sync;

  sync_2ff #(.WIDTH(2)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_ready, cap_arm}),
    .q     ({ready_sync, arm_sync})
  );

  // The marker synchronizer leaves reset high, so filling it after a reset
  // never looks like a rising edge. Only a true edge may set the alignment.
  sync_2ff #(.RESET_VALUE(1'b1)) u_marker_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (align_marker),
    .q     (marker_sync)
  );

  // COUNTER ALIGNMENT
  logic [5:0] obs_count;
  logic       marker_prev;
  logic       align_now;

  assign align_now = ready_sync && !aligned && marker_sync && !marker_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_count <= '0;
      marker_prev <= 1'b1;
      aligned <= 1'b0;
    end else begin
      marker_prev <= marker_sync;
      if (align_now) begin
        obs_count <= ALIGN_LOAD;
        aligned <= 1'b1;
      end else begin
        obs_count <= obs_count + 6'd1;
        if (!ready_sync) begin
          aligned <= 1'b0;
        end
      end
    end
  end

  // CAPTURE START
  logic       armed;
  logic [5:0] start_count;
  logic       active;
  logic       finishing;
  logic [8:0] sample_index;
  logic       take;

  always_ff @(posedge clk) begin
    if (!armed) begin
      start_count <= cap_start;
    end
  end

  assign take = arm_sync && (active || (armed && aligned && !finishing && !done && obs_count == start_count));

  // SAMPLE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || !arm_sync) begin
      armed <= 1'b0;
      active <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      sample_index <= '0;
    end else begin
      armed <= 1'b1;
      finishing <= 1'b0;
      if (take) begin
        sample_index <= sample_index + 9'd1;
        active <= sample_index != 9'd511;
        finishing <= sample_index == 9'd511;
      end
      // Done rises one edge after the last SRAM write to avoid a core read
      // of a word that is still being written.
      if (finishing) begin
        done <= 1'b1;
      end
    end
  end

  // SRAM WRITE
  // The SRAM's write clock is opened with each sample taken and closes one cycle after
  // the last write.
  assign ram_open = take || finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write <= 1'b0;
    end else begin
      ram_write <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ram_addr <= sample_index[8:2];
      ram_slot <= sample_index[1:0];
      ram_data <= {3'b0, mon_valid_q, mon_data_q};
    end
  end

endmodule
