// Bank arbitration

module mou_bank_arbiter #(
  parameter  int unsigned ARRAY_KB  = 32,
  localparam int unsigned WORD_BITS = 2 * ARRAY_KB
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        read_load,
  input  logic [1:0]        read_bank0,
  input  logic [1:0]        read_bank1,
  input  logic [7:0]        read_row0,
  input  logic [7:0]        read_row1,
  input  logic              delayed_read,
  input  logic [1:0]        delayed_bank,
  input  logic [7:0]        delayed_row,
  input  logic              drain_write_request,
  input  logic [15:0]       drain_write_claim,
  input  logic [7:0]        drain_write_row,
  input  logic [WORD_BITS-1:0] drain_write_data,
  input  logic              drain_read_request,
  input  logic [15:0]       drain_read_claim,
  input  logic [7:0]        drain_read_row,
  input  logic              fill_request,
  input  logic [15:0]       fill_claim,
  input  logic [7:0]        fill_row,
  input  logic              fill_write,
  input  logic [2*WORD_BITS-1:0] fill_data,
  input  logic              evict_request,
  input  logic [15:0]       evict_claim,
  input  logic [7:0]        evict_row,
  input  logic [5:0]        occupancy,
  output logic              drain_write_grant,
  output logic              drain_read_grant,
  output logic              fill_grant,
  output logic              evict_grant,
  output logic              urgent_next,
  output logic [15:0]       macro_enable,
  output logic [15:0]       macro_write,
  output logic [15:0][7:0]  macro_address,
  output logic [15:0][WORD_BITS-1:0] macro_write_data
);

  localparam int REQUESTERS = 4;
  localparam int DRAIN_WRITE = 0;
  localparam int DRAIN_READ = 1;
  localparam int FILL = 2;
  localparam int EVICT = 3;

  // The drain turns urgent above this occupancy
  localparam logic [5:0] DRAIN_LIMIT = 6'd31;

  // Claim the banks of the loads
  logic [3:0]      load_bank;
  logic [3:0][7:0] load_row;
  logic [15:0]     load_claim;

  for (genvar b = 0; b < 4; b++) begin : g_load
    logic delayed_here;
    logic slot0_here;
    logic slot1_here;

    assign delayed_here = delayed_read & (delayed_bank == 2'(b));
    assign slot0_here   = read_load[0] & (read_bank0 == 2'(b));
    assign slot1_here   = read_load[1] & (read_bank1 == 2'(b));

    assign load_bank[b] = delayed_here | slot0_here | slot1_here;
    assign load_row[b]  = delayed_here ? delayed_row
                        : slot0_here   ? read_row0
                        :                read_row1;

    assign load_claim[b*4 +: 4] = {4{load_bank[b]}};
  end

  // Requests in fixed order
  logic [REQUESTERS-1:0]       request;
  logic [REQUESTERS-1:0][15:0] claim;

  assign request = {evict_request, fill_request, drain_read_request, drain_write_request};
  assign claim   = {evict_claim, fill_claim, drain_read_claim, drain_write_claim};

  // Count the cycles each requester waits
  logic [REQUESTERS-1:0][4:0] wait_count_q;
  logic [REQUESTERS-1:0]      waited;
  logic [REQUESTERS-1:0]      urgent;
  logic [REQUESTERS-1:0]      grant;
  logic                       drain_pressure;

  assign drain_pressure = occupancy > DRAIN_LIMIT;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_urgent
    assign waited[r] = request[r] & wait_count_q[r][4];

    if (r == DRAIN_WRITE || r == DRAIN_READ) begin : g_drain
      assign urgent[r] = waited[r] | (request[r] & drain_pressure);
    end else begin : g_other
      assign urgent[r] = waited[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (!rst_n || grant[r] || !request[r]) begin
        wait_count_q[r] <= '0;
      end else if (!wait_count_q[r][4]) begin
        wait_count_q[r] <= wait_count_q[r] + 5'd1;
      end
    end
  end

  // Stall the issue in the cycle after a requester has waited too long
  assign urgent_next = |waited;

  // Compare the claims in pairs
  logic [REQUESTERS-1:0]                 load_overlap;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] overlap;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_overlap
    assign load_overlap[r] = |(claim[r] & load_claim);

    for (genvar q = 0; q < REQUESTERS; q++) begin : g_pair
      assign overlap[r][q] = |(claim[r] & claim[q]);
    end
  end

  // Give the first urgent requester its macros, then go in fixed order
  // Only one urgent requester goes ahead of the order, which keeps the grant
  // chain short enough for fl_ready. The stall frees the banks for the rest.
  logic [REQUESTERS-1:0] first_urgent;
  logic                  urgent_grant;
  logic [REQUESTERS-1:0] normal_grant;

  always_comb begin
    first_urgent = '0;
    for (int r = REQUESTERS - 1; r >= 0; r--) begin
      if (urgent[r]) begin
        first_urgent = REQUESTERS'(1) << r;
      end
    end
  end

  assign urgent_grant = |(first_urgent & ~load_overlap);

  logic [REQUESTERS-1:0] unblocked;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_unblocked
    assign unblocked[r] = request[r] & ~first_urgent[r] & ~load_overlap[r]
                        & ~(urgent_grant & (|(first_urgent & overlap[r])));
  end

  assign normal_grant[DRAIN_WRITE] = unblocked[DRAIN_WRITE];
  assign normal_grant[DRAIN_READ]  = unblocked[DRAIN_READ]
                                   & ~(normal_grant[DRAIN_WRITE] & overlap[DRAIN_READ][DRAIN_WRITE]);
  assign normal_grant[FILL]        = unblocked[FILL]
                                   & ~(normal_grant[DRAIN_WRITE] & overlap[FILL][DRAIN_WRITE])
                                   & ~(normal_grant[DRAIN_READ] & overlap[FILL][DRAIN_READ]);
  assign normal_grant[EVICT]       = unblocked[EVICT]
                                   & ~(normal_grant[DRAIN_WRITE] & overlap[EVICT][DRAIN_WRITE])
                                   & ~(normal_grant[DRAIN_READ] & overlap[EVICT][DRAIN_READ])
                                   & ~(normal_grant[FILL] & overlap[EVICT][FILL]);

  assign grant = normal_grant | (first_urgent & {REQUESTERS{urgent_grant}});

  assign drain_write_grant = grant[DRAIN_WRITE];
  assign drain_read_grant  = grant[DRAIN_READ];
  assign fill_grant        = grant[FILL];
  assign evict_grant       = grant[EVICT];

  // Drive each macro
  for (genvar m = 0; m < 16; m++) begin : g_macro
    logic by_load;
    logic by_drain_write;
    logic by_drain_read;
    logic by_fill;
    logic by_evict;

    assign by_load        = load_bank[m/4];
    assign by_drain_write = grant[DRAIN_WRITE] & claim[DRAIN_WRITE][m];
    assign by_drain_read  = grant[DRAIN_READ] & claim[DRAIN_READ][m];
    assign by_fill        = grant[FILL] & claim[FILL][m];
    assign by_evict       = grant[EVICT] & claim[EVICT][m];

    assign macro_enable[m]  = by_load | by_drain_write | by_drain_read | by_fill | by_evict;
    assign macro_write[m]   = by_drain_write | (by_fill & fill_write);
    assign macro_address[m] = ({8{by_load}} & load_row[m/4])
                            | ({8{by_drain_write}} & drain_write_row)
                            | ({8{by_drain_read}} & drain_read_row)
                            | ({8{by_fill}} & fill_row)
                            | ({8{by_evict}} & evict_row);

    // Pick the write data from the claims rather than from the grant chain,
    // which would load 64 selects a macro. The fill writes a macro that the
    // drain claims only as the first urgent requester, and only when a load
    // does not hold it back; the drain write may take the macro otherwise.
    logic drain_data;

    assign drain_data = claim[DRAIN_WRITE][m] & ~(first_urgent[FILL] & urgent_grant & claim[FILL][m]);

    // Odd banks take the upper half of the fill data
    assign macro_write_data[m] = drain_data           ? drain_write_data
                               : ((m / 4) % 2 == 1) ? fill_data[WORD_BITS +: WORD_BITS]
                               :                      fill_data[0 +: WORD_BITS];
  end

endmodule
