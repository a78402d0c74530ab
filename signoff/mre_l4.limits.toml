kind = "block"
kit = "ihp-sg13g2"

# four lanes: eight cameras at 128 centroids a frame within 200,000 core cycles
[[goal]]
figure = "bench_frame_cycles"
max = 200000
