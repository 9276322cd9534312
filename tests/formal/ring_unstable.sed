# A ring that takes an update while the acknowledge of the last transfer is still up.
s/^  assign idle = ~request & ~acknowledge_seen;$/  assign idle = ~request;/
