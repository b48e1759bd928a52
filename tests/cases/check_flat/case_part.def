case_part layout placeholder
