// LMS engine that adds each record's scaled error to the master entries its windows index.
module lms_engine
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMAND
  input  logic        start,
  input  logic [3:0]  step,           // 1..11
  input  logic [8:0]  align_offset,
  output logic        running,

  // CAPTURE SRAM READ
  output logic        record_read,
  output logic [7:0]  record_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] record_data,    // bits 30 and 14 are always 0
  // verilator lint_on UNUSEDSIGNAL

  // OBS SRAM READ
  output logic        sample_read,
  output logic [6:0]  sample_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] sample_data,    // bits 15:13 of each slot are always 0
  // verilator lint_on UNUSEDSIGNAL

  // MASTER TABLE OF THE LANE
  output logic        table_read,
  output logic [5:0]  table_read_addr,
  input  logic [59:0] table_read_data,
  output logic        table_write,
  output logic [5:0]  table_write_addr,
  output logic [1:0]  table_write_seg_next,   // field of the next cycle's write
  output logic [19:0] table_write_data
);

  localparam logic [1:0] FIRST = 2'(FIRST_SEG);
  localparam logic [1:0] LAST = 2'd2;
  localparam logic [1:0] RECORD_CYCLES = 2'(SEGMENTS);

  // CLOCK GATE
  // The gate also opens during reset to clear the engine's flops with the core.
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (start || running || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // RECORD SEQUENCER
  logic       sequencing;
  logic [8:0] record_index;
  logic [1:0] record_cycle;
  logic [8:0] last_record;
  logic [8:0] sample_index;
  logic       fetch;

  assign last_record = ~align_offset;   // 511 - align_offset
  assign sample_index = record_index + align_offset;
  assign fetch = sequencing && record_cycle == 2'd0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      record_index <= '0;
      record_cycle <= '0;
    end else if (start) begin
      sequencing <= 1'b1;
      record_index <= '0;
      record_cycle <= '0;
    end else if (sequencing) begin
      if (record_cycle == RECORD_CYCLES - 2'd1) begin
        record_cycle <= '0;
        record_index <= record_index + 9'd1;
        sequencing <= record_index != last_record;
      end else begin
        record_cycle <= record_cycle + 2'd1;
      end
    end
  end

  // RECORD AND SAMPLE FETCH
  logic       read_pending;
  logic       word_valid;
  logic       fetch_half;
  logic [1:0] fetch_slot;
  logic       read_half;
  logic [1:0] read_slot;
  logic       word_half;
  logic [1:0] word_slot;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      record_read <= 1'b0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      record_read <= fetch;
      read_pending <= record_read;
      word_valid <= read_pending;
    end
  end

  assign sample_read = record_read;

  always_ff @(posedge gclk) begin
    if (fetch) begin
      record_addr <= record_index[8:1];
      sample_addr <= sample_index[8:2];
      fetch_half <= record_index[0];
      fetch_slot <= sample_index[1:0];
    end
    read_half <= fetch_half;
    read_slot <= fetch_slot;
  end

  // SRAM OUTPUT REGISTERS
  // Only the valid bits, windows and errors are kept.
  logic [1:0]       record_valid;
  logic [1:0][13:0] record_window;
  logic [3:0]       sample_valid;
  logic [3:0][11:0] sample_error;

  always_ff @(posedge gclk) begin
    if (read_pending) begin
      record_valid <= {record_data[31], record_data[15]};
      record_window <= {record_data[29:16], record_data[13:0]};
      for (int slot = 0; slot < 4; slot++) begin
        sample_valid[slot] <= sample_data[16 * slot + 12];
        sample_error[slot] <= sample_data[16 * slot +: 12];
      end
      word_half <= read_half;
      word_slot <= read_slot;
    end
  end

  // ERROR SCALING
  // Rounds to nearest with ties toward +inf: 2^(step-1) is added before the shift.
  logic signed [12:0] biased;
  logic signed [12:0] scaled;

  assign biased = 13'($signed(sample_error[word_slot])) + (13'sd1 <<< (step - 4'd1));
  assign scaled = biased >>> step;

  // SEGMENT ISSUE
  logic               issuing;
  logic [1:0]         issue_seg;
  logic [13:0]        window;
  logic               window_used;
  logic signed [12:0] update;
  logic [5:0]         index;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (word_valid) begin
      issuing <= 1'b1;
    end else if (issue_seg == LAST) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_valid) begin
      issue_seg <= FIRST;
      window <= record_window[word_half];
      window_used <= record_valid[word_half] && sample_valid[word_slot];
      update <= scaled;
    end else if (issuing) begin
      issue_seg <= issue_seg + 2'd1;
    end
  end

  always_comb begin
    case (issue_seg)
      2'd0: index = window[13:8];
      2'd1: index = window[9:4];
      default: index = window[5:0];
    endcase
  end

  // READ-MODIFY-WRITE PIPELINE
  logic                         pending_valid;
  logic [5:0]                   pending_index;
  logic [1:0]                   pending_seg;
  logic signed [12:0]           pending_update;
  logic [1:0]                   read_seg;
  logic signed [12:0]           read_update;
  logic                         data_valid;
  logic [5:0]                   data_index;
  logic [1:0]                   data_seg;
  logic signed [12:0]           data_update;
  logic signed [ENTRY_BITS-1:0] data_value;
  logic [ENTRY_BITS-1:0]        stored;
  logic                         forward;
  logic [ENTRY_BITS-1:0]        forward_value;
  logic signed [ENTRY_BITS:0]   sum;
  logic                         written_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      pending_valid <= 1'b0;
      data_valid <= 1'b0;
      table_write <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      table_read <= issuing && window_used;
      pending_valid <= table_read;
      data_valid <= pending_valid;
      table_write <= data_valid;
      written_valid <= table_write;
    end
  end

  // read address
  always_ff @(posedge gclk) begin
    table_read_addr <= index;
    read_seg <= issue_seg;
    read_update <= update;
  end

  // read data
  always_ff @(posedge gclk) begin
    pending_index <= table_read_addr;
    pending_seg <= read_seg;
    pending_update <= read_update;
  end

  always_comb begin
    case (pending_seg)
      2'd0: stored = table_read_data[19:0];
      2'd1: stored = table_read_data[39:20];
      default: stored = table_read_data[59:40];
    endcase
  end

  always_ff @(posedge gclk) begin
    data_index <= pending_index;
    data_seg <= pending_seg;
    data_update <= pending_update;
    data_value <= forward ? forward_value : stored;
  end

  assign table_write_seg_next = data_seg;

  // sum and saturation
  assign sum = 21'(data_value) + 21'(data_update);

  always_ff @(posedge gclk) begin
    table_write_addr <= data_index;
    if (sum[20] != sum[19]) begin
      table_write_data <= sum[20] ? 20'h80000 : 20'h7ffff;
    end else begin
      table_write_data <= sum[19:0];
    end
  end

  // FORWARDING
  // Every record takes SEGMENTS slots in field order, so the last update of
  // a field is exactly SEGMENTS slots back. Its SRAM write lands on or after
  // this read, and the value comes from the sum register (SEGMENTS = 2) or
  // the written register (SEGMENTS = 3). The sum stage needs no forwarding
  // because neighbouring slots always hold different fields.
  if (SEGMENTS == 3) begin : g_forward_written
    logic [5:0]  written_index;
    logic [19:0] written_value;

    always_ff @(posedge gclk) begin
      written_index <= table_write_addr;
      written_value <= table_write_data;
    end

    assign forward = written_valid && written_index == pending_index;
    assign forward_value = written_value;
  end else begin : g_forward_sum
    assign forward = table_write && table_write_addr == pending_index;
    assign forward_value = table_write_data;
  end

  assign running = sequencing || record_read || read_pending || word_valid || issuing
                || table_read || pending_valid || data_valid || table_write || written_valid;

endmodule
