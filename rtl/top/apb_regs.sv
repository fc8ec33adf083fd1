// APB3 register slave with the command and access channels to the core clock.
module apb_regs
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // APB3
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,          // byte offset 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // COMMAND CHANNEL
  output logic        cmd_req,
  output logic [2:0]  cmd_op,
  output logic [1:0]  cmd_lane,
  output logic [3:0]  cmd_step,
  output logic [4:0]  cmd_slot,
  output logic [8:0]  cmd_offset,
  output logic        cmd_phase,
  output logic [7:0]  cmd_load_addr,
  output logic [7:0]  cmd_load_data,
  input  logic        cmd_ack,        // core_clk
  input  logic        cmd_error,      // held while cmd_ack is high
  input  logic        core_busy,      // core_clk
  input  logic        core_ready,     // core_clk

  // ACCESS CHANNEL
  output logic        acc_req,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic        acc_write,
  output logic [1:0]  acc_seg,
  input  logic        acc_ack,        // core_clk
  input  logic [31:0] acc_rdata       // held while acc_ack is high
);

  localparam logic [31:0] ID_VALUE = {24'h4b4450, 4'(SEGMENTS), 4'd1};

  typedef enum logic [1:0] {
    ACC_IDLE,
    ACC_OFFER,
    ACC_WAIT
  } acc_state_t;

  // CORE STATUS
  logic ready_sync;
  logic core_busy_sync;
  logic cmd_ack_sync;
  logic acc_ack_sync;

  sync_2ff #(.WIDTH(4)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_ready, core_busy, cmd_ack, acc_ack}),
    .q     ({ready_sync, core_busy_sync, cmd_ack_sync, acc_ack_sync})
  );

  // Transfers wait two cycles after a reset until the synchronizers above
  // hold core values. The first access then sees the true busy flag.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // REGISTERS
  logic [3:0]      step;
  logic [4:0]      cap_slot;
  logic [7:0]      load_addr;
  logic [7:0]      load_data;
  logic [3:0][8:0] align_offset;
  logic [3:0]      cap_phase;
  logic [1:0]      msel;
  logic            aborted;
  logic            failed;
  logic            busy;

  assign busy = cmd_req || cmd_ack_sync || core_busy_sync || !ready_sync;

  // ADDRESS DECODE
  logic [7:0] word;
  logic [1:0] area;
  logic [1:0] align_lane;
  logic       seg_exists;

  assign word = paddr[9:2];
  assign area = paddr[11:10];
  assign align_lane = paddr[3:2];
  assign seg_exists = msel != 2'd3 && !(FIRST_SEG == 1 && msel == 2'd0);

  logic [31:0] read_value;
  logic        indirect;
  logic        refused;

  always_comb begin
    read_value = '0;
    indirect = 1'b0;
    refused = 1'b0;
    if (area == 2'd0) begin
      case (word)
        8'h00: begin
          read_value = ID_VALUE;
          refused = pwrite;
        end
        8'h01: begin
          read_value = {29'b0, failed, aborted, busy};
          refused = pwrite;
        end
        8'h02: begin
          refused = pwrite && (busy || pwdata[2:0] == 3'd0 || pwdata[2:0] > 3'd4);
        end
        8'h03: begin
          read_value = {28'b0, step};
          refused = pwrite && (pwdata[3:0] == 4'd0 || pwdata[3:0] > 4'd11);
        end
        8'h04: begin
          read_value = {27'b0, cap_slot};
          refused = pwrite && pwdata[4:0] > 5'd24;
        end
        8'h05: begin
          read_value = {16'b0, load_data, load_addr};
        end
        8'h08, 8'h09, 8'h0a, 8'h0b: begin
          read_value = {15'b0, cap_phase[align_lane], 7'b0, align_offset[align_lane]};
        end
        8'h10: begin
          indirect = 1'b1;
          refused = !ready_sync;
        end
        8'h11: begin
          read_value = {30'b0, msel};
        end
        default: begin
          refused = 1'b1;
        end
      endcase
    end else begin
      indirect = 1'b1;
      refused = busy || (area == 2'd2 && pwrite) || (area == 2'd3 && !seg_exists);
    end
  end

  // TRANSFER
  // The response is registered in the setup phase. A direct register then
  // completes without wait states, and no path runs from port to port.
  acc_state_t acc_state;
  logic       decoded;
  logic       decode;
  logic       complete;
  logic       write_ok;
  logic       access_done;
  logic       access_failed;

  assign decode = psel && !decoded && settle[1];
  assign complete = psel && penable && pready;
  assign write_ok = decode && pwrite && !refused && !indirect;
  assign access_done = acc_state == ACC_WAIT && acc_ack_sync;
  assign access_failed = !ready_sync && (acc_state == ACC_OFFER || (acc_state == ACC_WAIT && !acc_ack_sync));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (decode) begin
      decoded <= 1'b1;
      pready <= refused || !indirect;
      pslverr <= refused;
      prdata <= pwrite || refused ? '0 : read_value;
    end else if (complete) begin
      decoded <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (access_done) begin
      pready <= 1'b1;
      prdata <= acc_write ? '0 : acc_rdata;
    end else if (access_failed) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
    end
  end

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd8;
      cap_slot <= 5'd12;
      load_addr <= '0;
      load_data <= '0;
      align_offset <= '0;
      cap_phase <= '0;
      msel <= 2'(FIRST_SEG);
    end else if (write_ok && area == 2'd0) begin
      case (word)
        8'h03: begin
          step <= pwdata[3:0];
        end
        8'h04: begin
          cap_slot <= pwdata[4:0];
        end
        8'h05: begin
          load_addr <= pwdata[7:0];
          load_data <= pwdata[15:8];
        end
        8'h08, 8'h09, 8'h0a, 8'h0b: begin
          align_offset[align_lane] <= pwdata[8:0];
          cap_phase[align_lane] <= pwdata[16];
        end
        8'h11: begin
          msel <= pwdata[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND CHANNEL
  // Arguments are copied at the CMD write and held until the next one.
  logic command_write;

  assign command_write = write_ok && area == 2'd0 && word == 8'h02;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
      aborted <= 1'b0;
      failed <= 1'b0;
      cmd_op <= '0;
      cmd_lane <= '0;
      cmd_step <= 4'd8;
      cmd_slot <= 5'd12;
      cmd_offset <= '0;
      cmd_phase <= 1'b0;
      cmd_load_addr <= '0;
      cmd_load_data <= '0;
    end else if (command_write) begin
      cmd_req <= 1'b1;
      aborted <= 1'b0;
      failed <= 1'b0;
      cmd_op <= pwdata[2:0];
      cmd_lane <= pwdata[5:4];
      cmd_step <= step;
      cmd_slot <= cap_slot;
      cmd_offset <= align_offset[pwdata[5:4]];
      cmd_phase <= cap_phase[pwdata[5:4]];
      cmd_load_addr <= load_addr;
      cmd_load_data <= load_data;
    end else if (cmd_req && cmd_ack_sync) begin
      cmd_req <= 1'b0;
      failed <= cmd_error;
    end else if (cmd_req && !ready_sync) begin
      cmd_req <= 1'b0;
      aborted <= 1'b1;
    end
  end

  // ACCESS CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_state <= ACC_IDLE;
      acc_req <= 1'b0;
    end else begin
      case (acc_state)
        ACC_IDLE: begin
          if (decode && indirect && !refused) begin
            acc_state <= ACC_OFFER;
          end
        end
        ACC_OFFER: begin
          if (!ready_sync) begin
            acc_state <= ACC_IDLE;
          end else if (!acc_ack_sync) begin
            acc_req <= 1'b1;
            acc_state <= ACC_WAIT;
          end
        end
        ACC_WAIT: begin
          if (acc_ack_sync || !ready_sync) begin
            acc_req <= 1'b0;
            acc_state <= ACC_IDLE;
          end
        end
        default: begin
          acc_state <= ACC_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decode && indirect && !refused) begin
      acc_addr <= paddr[11:2];
      acc_wdata <= pwdata;
      acc_write <= pwrite;
      acc_seg <= msel;
    end
  end

endmodule
