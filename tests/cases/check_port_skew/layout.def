skew_case layout placeholder
