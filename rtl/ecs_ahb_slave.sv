// ===========================================================================
// ecs_ahb_slave.sv      AHB-Lite slave on the fabric clock
// ===========================================================================

module ecs_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Bridge
  output logic        load_addr,
  output logic [15:2] addr,
  output logic        write,
  output logic        load_data,
  output logic [31:0] wdata,
  output logic        send,
  input  logic        core_run,
  input  logic        answer,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    SEND,
    WAIT,
    ANSWER,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   start;
  logic   ready;
  logic   accept;
  logic   refuse;

  // ---------------------------------------------------------------------------
  // Transfer start
  // ---------------------------------------------------------------------------

  assign start  = hsel && hready && htrans[1];
  assign ready  = (state == IDLE) || (state == ERROR_SECOND) || ((state == ANSWER) && !resp_error);
  assign accept = ready && start;
  assign refuse = !core_run || (hsize != 3'b010) || (haddr[1:0] != 2'b00);

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (refuse) begin
          state_next = ERROR_FIRST;
        end else if (hwrite) begin
          state_next = WRITE_DATA;
        end else begin
          state_next = SEND;
        end
      end
      ANSWER: begin
        if (resp_error) begin
          state_next = ERROR_SECOND;
        end else if (!accept) begin
          state_next = IDLE;
        end else if (refuse) begin
          state_next = ERROR_FIRST;
        end else if (hwrite) begin
          state_next = WRITE_DATA;
        end else begin
          state_next = SEND;
        end
      end
      WRITE_DATA: begin
        state_next = core_run ? SEND : ERROR_FIRST;
      end
      SEND: begin
        state_next = core_run ? WAIT : ERROR_FIRST;
      end
      WAIT: begin
        if (!core_run) begin
          state_next = ERROR_FIRST;
        end else if (answer) begin
          state_next = ANSWER;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bridge controls
  // ---------------------------------------------------------------------------

  assign load_addr = accept && !refuse;
  assign addr      = haddr[15:2];
  assign write     = hwrite;
  assign load_data = (state == WRITE_DATA);
  assign wdata     = hwdata;
  assign send      = (state == SEND) && core_run;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // Ready stays low while the fabric reset or its synchronizer holds
  assign hreadyout = rst_n && ready;
  assign hresp     = (state == ERROR_FIRST) || (state == ERROR_SECOND) || ((state == ANSWER) && resp_error);
  assign hrdata    = resp_rdata;

endmodule
