// Revision C0's bench: crq_tb takes the level counters' checks when this file is read ahead of it
`define CRQ_COUNTER_CHECKS
