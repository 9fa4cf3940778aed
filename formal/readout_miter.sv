module readout_miter
  import hag_pkg::*;
(
  input logic             clk_i,
  input logic             rst_ni,
  input logic             test_en_i,
  input logic [4:0]       ring_en_i,
  input logic [3:0][9:0]  raw_wptr_i,
  input logic [11:0]      pk_wptr_i,
  input logic             pk_next_valid_i,
  input logic [3:0]       pk_next_bank_i,
  input logic [63:0]      rd_data_i,
  input logic             ro_ready_i
);

  typedef struct packed {
    logic             rd_valid;
    logic [11:0]      rd_addr;
    logic [63:0]      ro_data;
    logic             ro_valid;
    logic             issue;
    logic             offer;
    logic [4:0][15:0] ring_lost;
    logic [3:0]       raw_lost_event;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  hag_readout u_original (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .test_en_i        (test_en_i),
    .ring_en_i        (ring_en_i),
    .raw_wptr_i       (raw_wptr_i),
    .pk_wptr_i        (pk_wptr_i),
    .pk_next_valid_i  (pk_next_valid_i),
    .pk_next_bank_i   (pk_next_bank_i),
    .rd_valid_o       (original.rd_valid),
    .rd_addr_o        (original.rd_addr),
    .rd_data_i        (rd_data_i),
    .ro_data_o        (original.ro_data),
    .ro_valid_o       (original.ro_valid),
    .ro_ready_i       (ro_ready_i),
    .issue_o          (original.issue),
    .offer_o          (original.offer),
    .ring_lost_o      (original.ring_lost),
    .raw_lost_event_o (original.raw_lost_event)
  );

  hag_readout_mutant u_mutant (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .test_en_i        (test_en_i),
    .ring_en_i        (ring_en_i),
    .raw_wptr_i       (raw_wptr_i),
    .pk_wptr_i        (pk_wptr_i),
    .pk_next_valid_i  (pk_next_valid_i),
    .pk_next_bank_i   (pk_next_bank_i),
    .rd_valid_o       (mutant.rd_valid),
    .rd_addr_o        (mutant.rd_addr),
    .rd_data_i        (rd_data_i),
    .ro_data_o        (mutant.ro_data),
    .ro_valid_o       (mutant.ro_valid),
    .ro_ready_i       (ro_ready_i),
    .issue_o          (mutant.issue),
    .offer_o          (mutant.offer),
    .ring_lost_o      (mutant.ring_lost),
    .raw_lost_event_o (mutant.raw_lost_event)
  );

  // PROPERTIES
  // Both copies start from zeros, which is their reset state, and then see
  // the same inputs, reset and clock included. That the burst register only
  // holds ring numbers from the search is asserted, not assumed, so the
  // proof has to establish it.
  always_comb begin
    assert (original == mutant);
    assert (u_original.burst_ring < 3'(RINGS));
    assert (u_mutant.burst_ring < 3'(RINGS));
  end

endmodule
