# cipher_gcm

## 1 Design

`cipher_gcm` is the variant G cipher unit. It has the port list of `cipher_xts` and contains two identical AES-256 counter-mode lanes, one GHASH unit per lane, the write-counter tables of the 128 key slots, the arbiter of the round-key port and the cipher register window. Both lanes run AES forward. The encrypt lane takes plaintext from staging and returns ciphertext, and the decrypt lane takes ciphertext from the media link and returns plaintext.

For each job a lane encrypts three kinds of counter block under the slot's key: the zero block (H), J0 = nonce || 0x00000001 (E(K, J0), which masks the tag) and the 256 blocks inc32^i(J0), i = 1 to 256, whose results are the keystream. GHASH runs over the AAD block, the 256 ciphertext words and the length block (len(A) = 128, len(C) = 32,768 bits), as NIST SP 800-38D, section 7 describes.

## 2 Interface behaviour

The points that the port list leaves open are fixed as below. They are the facts that a testbench may rely on.

| Point | Behaviour |
|---|---|
| Job acceptance | `job_ready` is high when the next of the lane's two sector contexts is free and no other job of the lane is being prepared. A context is freed when the tag of its job has been formed. |
| Input words | may arrive before their job is accepted. `in_ready` depends only on the input FIFO, which holds 32 words in each lane. |
| Round-key fetch | indices 0 to 14 in order. The arbiter alternates between the lanes when both request, and each response is taken exactly three cycles after its request was accepted. `rk_rsp_valid` low in the cycle a response is due gives status 2. |
| Keys before data | a job's counter blocks enter the round units only after all 15 of its round keys have arrived and, in the encrypt lane, its write counter has been taken. |
| Write counter | taken for an encrypt job after its acceptance, in the order of acceptance and register writes. A window write in the same cycle as an acceptance applies after that job. |
| Refused job | counter invalid or not below the limit. The job gives 256 zero words and status 3 with zero nonce and tag, the counter is left as it was, and `cipher_event[0]` pulses once before the job's first output word. |
| Status precedence | encrypt lane 3, then 2, then 4. Decrypt lane 2, then 1. |
| Status timing | the last output word of a job is offered only once the job's tag is known, and the status is valid in the cycle after that word was accepted. The last word of the next job is held until that status has been accepted. |
| Status fields | `sts_nonce` is the nonce of the job (encrypt: the one issued, decrypt: `dec_job_nonce`). `sts_auth` is the tag that the lane computed, so on a decrypt tag failure it differs from `dec_job_auth`. |
| Register window | every access is acknowledged within 8 cycles of `creg_valid`, with read data valid in the same cycle as `creg_ack`. |
| Reset | while `rst_n` is low every valid and ready output and `creg_ack` are low. After reset every counter is invalid and every limit is zero. |
