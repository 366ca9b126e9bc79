// Shared types of the union-find engine.
package uf_pkg;

  typedef struct packed {
    logic [8:0] thr;
    logic [9:0] size;
    logic [3:0] rank;
    logic [8:0] parent;
  } node_word_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] loser;
    logic [8:0] winner;
    node_word_t word;
    logic       pending;
  } commit_broadcast_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] node;
    logic [9:0] size;
    logic [8:0] thr;
  } threshold_broadcast_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_INIT,
    PHASE_SORT,
    PHASE_UNION,
    PHASE_FLATTEN,
    PHASE_ABSORB,
    PHASE_READOUT
  } phase_t;

endpackage
