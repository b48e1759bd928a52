lane_case layout placeholder
