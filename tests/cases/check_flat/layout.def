flat_case layout placeholder
