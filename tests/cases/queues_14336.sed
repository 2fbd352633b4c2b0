# crq.sv of the 12K derivative: a bench built at 14,336 queues must fail with "crq: QUEUES must be 12288 or 16384"
# The count elaborates without any other fault (14 banks, 224 bitmap words a level), so only the check stops it.
s/parameter int QUEUES = 12288/parameter int QUEUES = 14336/
