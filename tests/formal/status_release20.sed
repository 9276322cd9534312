# Release 2.0's ring: the acknowledge is held up while the ring sees both resets and for one edge more.
s/^  logic       both_reset;$/  logic       both_reset;\n  logic       fs_flush;/
s/^    fs_acknowledge <= fs_request_seen;$/    fs_flush <= both_reset;\n    fs_acknowledge <= fs_request_seen | both_reset | fs_flush;/
