case_quad layout placeholder
