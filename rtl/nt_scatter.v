// ------------------------------------------------------------------
// nt_scatter.v  Lane to bank crossbar and bank queues
// ------------------------------------------------------------------

module nt_scatter #(
  parameter DEPTH = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // lane i at bits 4i+3 to 4i and 26i+25 to 26i, with one request and
  // grant bit per bank queue, and the requests of the word taken next
  input  wire [15:0]  lane_requests,
  input  wire [15:0]  word_requests,
  input  wire [103:0] lane_entries,
  output wire [15:0]  lane_grants,
  output wire         word_advance,

  // queue heads, bank q at bits 26q+25 to 26q
  output wire [3:0]   head_valid,
  output wire [103:0] head_entries,

  output wire         idle
);

  wire [3:0] denied;
  wire [3:0] queue_idle;

  // ---- Bank queues ---------------------------------------------------------

  genvar queue;

  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : g_queue
      wire [3:0] request;
      wire [3:0] word_request;
      wire [3:0] grant;

      assign request      = {lane_requests[12 + queue], lane_requests[8 + queue],
                             lane_requests[4 + queue], lane_requests[queue]};
      assign word_request = {word_requests[12 + queue], word_requests[8 + queue],
                             word_requests[4 + queue], word_requests[queue]};

      assign lane_grants[queue]      = grant[0];
      assign lane_grants[4 + queue]  = grant[1];
      assign lane_grants[8 + queue]  = grant[2];
      assign lane_grants[12 + queue] = grant[3];

      nt_bank_queue #(
        .DEPTH (DEPTH)
      ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .request      (request),
        .word_request (word_request),
        .entries      (lane_entries),
        .grant        (grant),
        .denied       (denied[queue]),
        .head_valid   (head_valid[queue]),
        .head_entry   (head_entries[26 * queue +: 26]),
        .idle         (queue_idle[queue])
      );
    end
  endgenerate

  // ---- Word advance ----------------------------------------------------------
  // The lanes take the next word only when no queue denies an entry, so no
  // entry is ever dropped or duplicated.

  assign word_advance = ~|denied;
  assign idle         = &queue_idle;

endmodule
