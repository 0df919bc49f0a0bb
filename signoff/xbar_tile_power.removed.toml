# written by make from the power stage's report
[frozen]
except = [
]
reason = "buffers that the power recovery takes out, whose loads their input nets now drive"
