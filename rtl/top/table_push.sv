// Pushes rounded master entries, or the one LOAD entry, through a lane's table-load port.
module table_push
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND
  input  logic        start_push,
  input  logic        start_load,
  input  logic [1:0]  lane,
  input  logic [7:0]  load_addr,
  input  logic [7:0]  load_data,
  output logic        running,

  // MASTER TABLE OF THE LANE
  output logic        table_read,
  output logic [5:0]  table_read_addr,
  input  logic [59:0] table_read_data,

  // LANE LOAD PORTS
  output logic [3:0]  tload_req,
  output logic [7:0]  tload_addr,
  output logic [7:0]  tload_data,
  input  logic [3:0]  tload_ack   // synchronized
);

  localparam logic [1:0] FIRST = 2'(FIRST_SEG);
  localparam logic [1:0] LAST = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FETCH,
    OFFER,
    REQUEST,
    RELEASE
  } state_t;

  state_t     state;
  logic       pushing;
  logic [1:0] seg;
  logic       ack;

  // ROUNDING
  // (entry + 2^15) >>> 16, saturated to -8..7. Only +8 can overflow.
  logic [59:0]           entries;
  logic [ENTRY_BITS-1:0] entry;
  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_BITS:0]   rounded;   // fraction bits are dropped
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]            correction;

  always_comb begin
    case (seg)
      2'd0: entry = entries[19:0];
      2'd1: entry = entries[39:20];
      default: entry = entries[59:40];
    endcase
  end

  assign rounded = {entry[ENTRY_BITS-1], entry} + (ENTRY_BITS + 1)'(1 << (ENTRY_FRAC - 1));
  assign correction = rounded[ENTRY_BITS:ENTRY_FRAC] == 5'b01000 ? 4'h7 : rounded[ENTRY_FRAC+3:ENTRY_FRAC];

  // SEQUENCE
  assign ack = tload_ack[lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pushing <= 1'b0;
      seg <= FIRST;
      table_read_addr <= '0;
      table_read <= 1'b0;
      tload_req <= '0;
    end else begin
      table_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start_push) begin
            pushing <= 1'b1;
            seg <= FIRST;
            table_read_addr <= '0;
            table_read <= 1'b1;
            state <= READ;
          end else if (start_load) begin
            pushing <= 1'b0;
            state <= OFFER;
          end
        end
        READ: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= OFFER;
        end
        OFFER: begin
          if (!ack) begin
            tload_req[lane] <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack) begin
            tload_req <= '0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack) begin
            if (!pushing) begin
              state <= IDLE;
            end else if (seg != LAST) begin
              seg <= seg + 2'd1;
              state <= OFFER;
            end else if (table_read_addr != 6'd63) begin
              seg <= FIRST;
              table_read_addr <= table_read_addr + 6'd1;
              table_read <= 1'b1;
              state <= READ;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign running = state != IDLE;

  // ENTRY AND LOAD REGISTERS
  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      entries <= table_read_data;
    end
    if (state == OFFER && !ack) begin
      tload_addr <= pushing ? {seg, table_read_addr} : load_addr;
      tload_data <= pushing ? {4'b0, correction} : load_data;
    end
  end

endmodule
