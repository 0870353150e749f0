// APB register side

module mou_apb (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_running,
  output logic        mode_request,
  output logic [1:0]  mode_apb,
  input  logic        mode_acknowledge,
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_store,
  input  logic [31:0] snapshot_load_store,
  input  logic [31:0] snapshot_load_load,
  output logic        apb_running
);

  localparam logic [31:0] BLOCK_ID = 32'h4D4F_5501;

  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_MODE            = 12'h004;
  localparam logic [11:0] ADDRESS_TRAP_STORE      = 12'h010;
  localparam logic [11:0] ADDRESS_TRAP_LOAD_STORE = 12'h014;
  localparam logic [11:0] ADDRESS_TRAP_LOAD_LOAD  = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h01C;

  // Synchronize the core side
  logic core_running_sync;
  logic mode_acknowledge_sync;
  logic snapshot_acknowledge_sync;

  mou_sync u_core_running_sync (
    .clk      (pclk),
    .data_in  (core_running),
    .data_out (core_running_sync)
  );

  mou_sync u_mode_acknowledge_sync (
    .clk      (pclk),
    .data_in  (mode_acknowledge),
    .data_out (mode_acknowledge_sync)
  );

  mou_sync u_snapshot_acknowledge_sync (
    .clk      (pclk),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  // Report the APB reset state
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_running <= 1'b0;
    end else begin
      apb_running <= 1'b1;
    end
  end

  // Decode the setup phase
  logic setup;
  logic select_id;
  logic select_mode;
  logic select_counter;
  logic select_status;

  assign setup          = psel & ~penable;
  assign select_id      = paddr == ADDRESS_ID;
  assign select_mode    = paddr == ADDRESS_MODE;
  assign select_status  = paddr == ADDRESS_STATUS;
  assign select_counter = (paddr == ADDRESS_TRAP_STORE)
                        | (paddr == ADDRESS_TRAP_LOAD_STORE)
                        | (paddr == ADDRESS_TRAP_LOAD_LOAD);

  // Pick the snapshot word
  logic [1:0]  counter_select;
  logic [31:0] snapshot_word;

  always_comb begin
    case (counter_select)
      2'd0:    snapshot_word = snapshot_store;
      2'd1:    snapshot_word = snapshot_load_store;
      default: snapshot_word = snapshot_load_load;
    endcase
  end

  // Compare toggles
  logic [1:0] mode_value;
  logic       mode_dirty;
  logic       mode_agree;
  logic       snapshot_agree;
  logic       mode_start;

  // Start a MODE handshake only after apb_running has risen, so the core side
  // sees the APB reset end no later than the first request toggle.
  assign mode_agree     = mode_request == mode_acknowledge_sync;
  assign snapshot_agree = snapshot_request == snapshot_acknowledge_sync;
  assign mode_start     = mode_dirty & mode_agree & core_running_sync & apb_running;

  // Run the transfer
  typedef enum logic [1:0] {
    IDLE,
    MODE_WAIT,
    COUNT_REQUEST,
    COUNT_WAIT
  } transfer_state_t;

  transfer_state_t state;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state            <= IDLE;
      pready           <= 1'b0;
      pslverr          <= 1'b0;
      prdata           <= '0;
      mode_value       <= 2'b11;
      mode_apb         <= 2'b11;
      mode_dirty       <= 1'b1;
      mode_request     <= 1'b0;
      snapshot_request <= 1'b0;
      counter_select   <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;

      // Send MODE when both toggles agree
      if (mode_start) begin
        mode_apb     <= mode_value;
        mode_request <= ~mode_request;
        mode_dirty   <= 1'b0;
      end

      // Resend once the core leaves reset
      if (!core_running_sync) begin
        mode_dirty <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (setup) begin
            if (pwrite) begin
              if (select_mode) begin
                mode_value <= pwdata[1:0];
                mode_dirty <= 1'b1;
                if (core_running_sync) begin
                  state <= MODE_WAIT;
                end else begin
                  pready <= 1'b1;
                end
              end else begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
              end
            end else if (select_counter) begin
              counter_select <= paddr[3:2];
              if (!core_running_sync) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
              end else if (snapshot_agree) begin
                snapshot_request <= ~snapshot_request;
                state            <= COUNT_WAIT;
              end else begin
                state <= COUNT_REQUEST;
              end
            end else begin
              pready  <= 1'b1;
              pslverr <= ~(select_id | select_mode | select_status);
              prdata  <= ({32{select_id}} & BLOCK_ID)
                       | ({32{select_mode}} & {30'd0, mode_value})
                       | ({32{select_status}} & {31'd0, core_running_sync});
            end
          end
        end

        MODE_WAIT: begin
          if (!core_running_sync || (!mode_dirty && mode_agree)) begin
            pready <= 1'b1;
            state  <= IDLE;
          end
        end

        COUNT_REQUEST: begin
          if (!core_running_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end else if (snapshot_agree) begin
            snapshot_request <= ~snapshot_request;
            state            <= COUNT_WAIT;
          end
        end

        COUNT_WAIT: begin
          if (!core_running_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end else if (snapshot_agree) begin
            pready <= 1'b1;
            prdata <= snapshot_word;
            state  <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
