lane_part layout placeholder
