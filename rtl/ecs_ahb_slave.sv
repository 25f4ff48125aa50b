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
  logic   live;
  logic   held_start;
  logic   reset_start;
  logic   reset_start_q;

  // ---------------------------------------------------------------------------
  // Transfer start
  // ---------------------------------------------------------------------------

  assign start  = hsel && hready && htrans[1];
  assign ready  = ((state == IDLE) && !held_start) || (state == ERROR_SECOND) || ((state == ANSWER) && !resp_error);
  assign accept = ready && start;
  assign refuse = !core_run || (hsize != 3'b010) || (haddr[1:0] != 2'b00);

  // ---------------------------------------------------------------------------
  // Transfers met in the reset's release
  // ---------------------------------------------------------------------------

  // The bus leaves reset at the fab_clk edge after fab_rst_n rises, two edges
  // before rst_n, so an address phase can end at either of those edges while
  // this slave is still held. The two registers below have no reset: they
  // record a transfer start at each edge before the first one out of reset,
  // and after the release they hold exactly the starts of those two edges.
  // In the first cycle out of reset such a transfer gets the first cycle of
  // an ERROR. The reset level itself stays out of their logic, so that it
  // keeps a single driver for its tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset_start   <= !live && start;
    reset_start_q <= reset_start;
  end

  assign held_start = rst_n && !live && (reset_start || reset_start_q);

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (held_start) begin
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
  assign hresp     = held_start || (state == ERROR_FIRST) || (state == ERROR_SECOND) || ((state == ANSWER) && resp_error);
  assign hrdata    = resp_rdata;

endmodule
