package order_bench_pkg;

  typedef struct {
    int id;
    int lane;
    longint unsigned timestamp;
    int unsigned hash;
    int length;
    int status;
    int queue;
    longint visible_at;
    longint complete_at;
    bit stale;
    int base;
  } frame_t;

  function automatic int data_words(int length);
    return (length + 15) / 16;
  endfunction

  function automatic logic [127:0] frame_word(int id, int word);
    return {32'(id), 32'(word), ~32'(id), 32'h5a5a0000 | 32'(word)};
  endfunction

endpackage
