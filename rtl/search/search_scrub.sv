module search_scrub
  import skn_pkg::*, search_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [15:0]   scrub_interval,
  input  logic          store_valid,
  input  logic          loading,
  input  logic          load_start,
  input  descriptor_t   descriptor,

  input  logic          inject_request,
  input  logic          inject_table,
  input  logic [13:0]   inject_address,
  input  logic [7:0]    inject_bit0,
  input  logic [7:0]    inject_bit1,
  input  logic          inject_two,
  output logic          inject_answer,
  output logic          inject_refused,

  output logic          read_valid,
  output logic          read_force,
  output logic          read_raw,
  output logic [13:0]   read_address,
  input  logic          read_issued,
  input  logic          read_granted,
  input  logic          read_lost,
  input  logic          result_valid,
  input  logic [136:0]  result_word,
  input  read_status_t  result_status,

  output logic          table_read,
  output logic          table_read_soon,
  output slot_t         table_slot,
  input  logic          table_taken,
  input  logic          table_word_valid,
  input  logic [136:0]  table_word,

  output logic          internal_valid,
  output write_op_t     internal_op,
  output logic [13:0]   internal_address,
  output logic [136:0]  internal_word,
  input  logic          internal_ready
);

  localparam int FORCE_WAIT = 4096;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    GRANT,
    WAIT_READ,
    MAP,
    LOCATE,
    TABLE,
    WAIT_TABLE,
    WRITE
  } state_t;

  state_t       state;
  logic [15:0]  timer;
  logic [13:0]  scrub_address;
  logic [12:0]  waited;
  logic         cancelled;
  logic         injecting;
  offsets_t     offsets;
  parts_t       parts;

  // injection being served
  logic         serving;
  logic [136:0] inject_mask;

  // An injection starts only some cycles after the last write of this unit, because that write
  // reaches a bank up to 5 cycles later, or a top-table copy up to 6, and the injection's read
  // must see it.
  // A request met by a load or an invalid store is refused, so none runs inside a load.
  logic [2:0] quiet;
  logic       inject_waiting, inject_start, inject_refuse, inject_written, inject_dropped;

  assign inject_waiting = inject_request != inject_answer && !serving;
  assign inject_start   = state == IDLE && inject_waiting && quiet == 0 && store_valid && !loading
                          && !load_start;
  assign inject_refuse  = state == IDLE && inject_waiting && (!store_valid || loading || load_start);
  assign inject_written = state == WRITE && internal_ready && serving;
  assign inject_dropped = state == IDLE && serving;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      quiet <= '0;
    else if (state == WRITE)
      quiet <= 3'd6;
    else if (quiet != 0)
      quiet <= quiet - 3'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      serving     <= 1'b0;
      inject_mask <= '0;
    end else if (inject_start) begin
      serving     <= 1'b1;
      inject_mask <= (137'(1) << inject_bit0) | (inject_two ? 137'(1) << inject_bit1 : '0);
    end else if (inject_written || inject_dropped)
      serving <= 1'b0;

  // The answer is a toggle that no reset touches. It moves in the cycle of the injection's write,
  // so a core reset can neither lose the answer of a write made nor repeat the write, and a
  // request still open after the reset is served again.
  initial begin
    inject_answer  = 1'b0;
    inject_refused = 1'b0;
  end

  always_ff @(posedge clk)
    if (!rst && (inject_written || inject_dropped || inject_refuse)) begin
      inject_answer  <= !inject_answer;
      inject_refused <= !inject_written;
    end

  logic scrubbing;
  assign scrubbing = scrub_interval != 0 && store_valid && !loading;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      timer          <= '0;
      scrub_address  <= '0;
      waited         <= '0;
      cancelled      <= 1'b0;
      injecting      <= 1'b0;
      read_address   <= '0;
      table_slot     <= '0;
      offsets        <= '0;
      parts          <= '0;
      internal_op    <= OP_REFRESH;
      internal_address <= '0;
      internal_word  <= '0;
    end else begin
      if (state == IDLE && scrubbing && timer < scrub_interval)
        timer <= timer + 16'd1;

      if (load_start) begin
        cancelled     <= 1'b1;
        scrub_address <= '0;
      end

      case (state)
        IDLE: begin
          cancelled <= 1'b0;
          waited    <= '0;
          if (load_start) begin
          end else if (inject_start) begin
            injecting        <= 1'b1;
            internal_address <= inject_address;
            read_address     <= inject_address;
            offsets          <= offsets_of(inject_address, descriptor);
            state            <= inject_table ? MAP : READ;
          end else if (scrubbing && timer >= scrub_interval && inject_request == inject_answer) begin
            injecting    <= 1'b0;
            read_address <= scrub_address;
            internal_address <= scrub_address;
            timer        <= '0;
            state        <= READ;
          end
        end

        READ: begin
          if (waited != 13'(FORCE_WAIT))
            waited <= waited + 13'd1;
          if (read_issued)
            state <= GRANT;
          else if (load_start)
            state <= IDLE;
        end

        // a read that lost its bank is offered again
        GRANT:
          if (read_granted)
            state <= WAIT_READ;
          else if (read_lost)
            state <= load_start ? IDLE : READ;

        WAIT_READ:
          if (result_valid) begin
            if (injecting) begin
              internal_op   <= OP_FLIP_BANK;
              internal_word <= result_word ^ inject_mask;
            end else begin
              if (!load_start)
                scrub_address <= scrub_address + 14'd1;
              internal_word <= result_word;
              case (result_status)
                READ_CLEAN:     internal_op <= OP_REFRESH;
                READ_CORRECTED: internal_op <= OP_REPAIR;
                default:        internal_op <= OP_MARK;
              endcase
            end
            state <= cancelled || load_start ? IDLE : WRITE;
          end

        MAP: begin
          parts <= parts_of(offsets);
          state <= load_start ? IDLE : LOCATE;
        end

        LOCATE: begin
          table_slot <= slot_of_parts(parts);
          state      <= load_start ? IDLE : TABLE;
        end

        TABLE:
          if (!table_slot.hit)
            state <= IDLE;
          else if (table_taken)
            state <= WAIT_TABLE;
          else if (load_start)
            state <= IDLE;

        WAIT_TABLE:
          if (table_word_valid) begin
            internal_op   <= OP_FLIP_TABLE;
            internal_word <= table_word ^ inject_mask;
            state         <= cancelled || load_start ? IDLE : WRITE;
          end

        WRITE:
          if (internal_ready)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  assign read_valid     = state == READ;
  assign read_force     = state == READ && waited == 13'(FORCE_WAIT);
  assign read_raw       = injecting;
  assign table_read      = state == TABLE && table_slot.hit;
  assign table_read_soon = state == LOCATE;
  assign internal_valid = state == WRITE;

endmodule
