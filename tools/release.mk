# Simulator command of the release comparison

# Run four-state, without timing, on two threads, with the port tracer as a second top beside the bench.
# The comparison fills in the bench's time scale and top, the tracer and the file list.
RELEASE_SIM = poppy sim -nospecify --threads 2 --build-threads 2 --timescale {timescale} --top {top} --top {tracer} -f {files}
