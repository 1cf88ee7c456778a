# Accept words beyond the end of the part
/  if data.word >= part then/{
N
s/.*\n    return OUT_OF_PART;/  if false then\n    return OUT_OF_PART;/
}
